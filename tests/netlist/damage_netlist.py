#!/usr/bin/env python3
# ============================================================================
# damage_netlist.py : netlist copies with one pin opened
# ============================================================================
import argparse
import re
import sys

from trace_chains import RESET_FLOP, build_loads, cell_function, read_netlist, trace


def open_pin(source, master, name, pin):
    start = source.find(f" {master} {name} ")
    if start < 0:
        raise SystemExit(f"damage: instance {name} not found")
    end = source.index(";", start)
    statement = source[start:end]
    opened, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}()", statement)
    if count != 1:
        raise SystemExit(f"damage: {name} has no pin {pin}")
    return source[:start] + opened + source[end:]


# ============================================================================
# Damage
# ============================================================================
# cut-chain opens the scan input of one flop in the middle of a chain.
# open-reset opens the input of the buffer behind the rst_n port.
# open-data opens the functional input of a named flop.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=["cut-chain", "open-reset", "open-data"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=1000)
    parser.add_argument("--flop", help="flop of open-data, as in the netlist without its escape")
    arguments = parser.parse_args()

    ports, instances = read_netlist(arguments.netlist)
    loads = build_loads(instances)

    if arguments.damage == "cut-chain":
        scan_outputs = {name for name in ports if name.startswith("scan_out[")}
        result, errors = trace(arguments.chain, ports, instances, loads, scan_outputs)
        if errors or result["length"] <= arguments.position:
            raise SystemExit(f"damage: chain {arguments.chain} has no flop {arguments.position}")
        name = result["flops"][arguments.position]
        master = instances[name][0]
        if RESET_FLOP.match(cell_function(master)):
            raise SystemExit(f"damage: flop {arguments.position} of chain {arguments.chain} has a scan mux")
        pin = "SI"
    elif arguments.damage == "open-data":
        name = arguments.flop if arguments.flop in instances else "\\" + arguments.flop
        if name not in instances:
            raise SystemExit(f"damage: no flop {arguments.flop}")
        master = instances[name][0]
        pin = "D"
    else:
        port_loads = loads.get("rst_n", [])
        if len(port_loads) != 1:
            raise SystemExit(f"damage: rst_n has {len(port_loads)} loads, expected its input buffer")
        name, pin = port_loads[0]
        master = instances[name][0]

    with open(arguments.netlist) as handle:
        source = handle.read()
    with open(arguments.output, "w") as handle:
        handle.write(open_pin(source, master, name, pin))
    print(f"damage: {arguments.damage}: {name} ({master}) pin {pin} opened in {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())

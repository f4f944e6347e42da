#!/usr/bin/env python3
# ============================================================================
# trace_chains.py : scan chains traced through the routed netlist
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
MAX_SPREAD = 8

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
RESET_FLOP = re.compile(r"^DFFASRHQNx")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
LOCKUP = re.compile(r"^DLLx")
SCAN_MUX = re.compile(r"^AO22x")


def cell_function(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# ============================================================================
# Netlist reader
# ============================================================================
# The router writes one flat module: port and wire declarations, then one
# instance a statement with named connections.
def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path):
    with open(path) as handle:
        source = handle.read()
    module_start = source.index("module ")
    body = source[source.index(";", module_start) + 1:source.rindex("endmodule")]

    ports = {}
    instances = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declaration = statement.split(None, 1)[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)$", declaration)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = keyword
            else:
                ports[declaration.strip()] = keyword
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            raise SystemExit(f"chains: assign statements are not expected: {statement[:80]}")
        match = instance.match(statement)
        if not match:
            raise SystemExit(f"chains: unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {pin: split_connection(net) for pin, net in connection.findall(connections)}
        instances[name] = (master, pins)
    return ports, instances


# ============================================================================
# Connectivity
# ============================================================================
def build_loads(instances):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))
    return loads


# Scan inputs and scan ports reached through buffers, inverters and lockup
# latches, each with its parity. Functional loads of a net end the search.
def scan_sinks(net, loads, instances, port_outputs):
    found = []
    lockups = []
    visited = set()
    pending = [(net, 0)]
    while pending:
        current, parity = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in port_outputs:
            found.append(("port", current, parity))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            function = cell_function(master)
            if BUFFER.match(function) and pin == "A":
                pending.append((pins["Y"][0], parity))
            elif INVERTER.match(function) and pin == "A":
                pending.append((pins["Y"][0], parity ^ 1))
            elif LOCKUP.match(function) and pin == "D":
                lockups.append(name)
                pending.append((pins["Q"][0], parity))
            elif SCAN_FLOP.match(function) and pin == "SI":
                found.append(("flop", name, parity))
            elif SCAN_MUX.match(function) and pin == "B1":
                for flop, mux_parity in reset_flops(pins["Y"][0], loads, instances):
                    found.append(("flop", flop, parity ^ mux_parity))
    return found, lockups


# flops with asynchronous set or reset behind a scan mux
def reset_flops(net, loads, instances):
    flops = []
    pending = [(net, 0)]
    while pending:
        current, parity = pending.pop()
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            function = cell_function(master)
            if BUFFER.match(function) and pin == "A":
                pending.append((pins["Y"][0], parity))
            elif INVERTER.match(function) and pin == "A":
                pending.append((pins["Y"][0], parity ^ 1))
            elif RESET_FLOP.match(function) and pin == "D":
                flops.append((name, parity))
    return flops


def trace(chain, ports, instances, loads, port_outputs):
    errors = []
    net = f"scan_in[{chain}]"
    if ports.get(net) != "input":
        return None, [f"chain {chain}: no input port {net}"]
    flops = []
    seen = set()
    inverters = 0
    link_lockups = []
    link_parity = []
    while True:
        found, latches = scan_sinks(net, loads, instances, port_outputs)
        link_lockups.append(len(latches))
        if len(found) != 1:
            where = flops[-1] if flops else net
            reached = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            errors.append(f"chain {chain}: after {where} the scan path reaches {reached}")
            break
        kind, name, parity = found[0]
        inverters += parity
        link_parity.append(parity)
        if kind == "port":
            if name != f"scan_out[{chain}]":
                errors.append(f"chain {chain}: ends at {name}")
            break
        if name in seen:
            errors.append(f"chain {chain}: loops back to {name}")
            break
        seen.add(name)
        flops.append(name)
        net = instances[name][1]["QN"][0]
    length = len(flops)
    result = {
        "chain": chain,
        "length": length,
        "inverted": (inverters + length) % 2,
        "lockups": sum(link_lockups),
        "link_lockups": link_lockups,
        "link_parity": link_parity,
        "first": flops[0] if flops else "",
        "last": flops[-1] if flops else "",
        "flops": flops,
    }
    return result, errors


# ============================================================================
# Chain table of the flow
# ============================================================================
# The table escapes brackets and the netlist escapes whole names, so both are
# compared without backslashes.
def compare_order(path, results):
    errors = []
    table = defaultdict(dict)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["chain", "position", "name", "scan_in", "lockup"]:
            return [f"{path}: unexpected header {header}"]
        for line in handle:
            chain, position, name, _, lockup = line.rstrip("\n").split("\t")
            table[int(chain)][int(position)] = (name.replace("\\", ""), int(lockup))
    for result in results:
        rows = table.get(result["chain"], {})
        if sorted(rows) != list(range(len(rows))):
            errors.append(f"{path}: positions of chain {result['chain']} are not 0 to {len(rows) - 1}")
            continue
        expected = [rows[position] for position in range(len(rows))]
        traced = [(name.lstrip("\\"), 1 if count else 0)
                  for name, count in zip(result["flops"], result["link_lockups"])]
        if len(expected) != len(traced):
            errors.append(f"chain {result['chain']}: {len(traced)} flops in the netlist, "
                          f"{len(expected)} in {path}")
            continue
        for position, (want, have) in enumerate(zip(expected, traced)):
            if want != have:
                errors.append(f"chain {result['chain']} position {position}: netlist has {have[0]} "
                              f"(lockup {have[1]}), {path} has {want[0]} (lockup {want[1]})")
                break
    return errors


# ============================================================================
# Checks and outputs
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--order", help="chain table of the flow, compared with the netlist")
    arguments = parser.parse_args()

    ports, instances = read_netlist(arguments.netlist)
    loads = build_loads(instances)
    port_outputs = {name for name, direction in ports.items()
                    if direction == "output" and name.startswith("scan_out[")}

    errors = []
    results = []
    owner = {}
    for chain in range(CHAINS):
        result, chain_errors = trace(chain, ports, instances, loads, port_outputs)
        errors.extend(chain_errors)
        if result is None:
            continue
        results.append(result)
        for flop in result["flops"]:
            if flop in owner:
                errors.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain

    all_flops = [name for name, (master, _) in instances.items() if FLOP.match(cell_function(master))]
    unchained = [name for name in all_flops if name not in owner]
    for name in unchained[:20]:
        errors.append(f"{name} ({instances[name][0]}) is on no chain")
    if len(unchained) > 20:
        errors.append(f"{len(unchained) - 20} more flops are on no chain")

    print(f"{'chain':>5} {'length':>7} {'inverted':>8} {'lockups':>7}")
    for result in results:
        print(f"{result['chain']:>5} {result['length']:>7} {result['inverted']:>8} {result['lockups']:>7}")
    lengths = [result["length"] for result in results]
    if lengths:
        spread = max(lengths) - min(lengths)
        print(f"flops {len(all_flops)}, chained {len(owner)}, lengths {min(lengths)} to {max(lengths)}")
        if spread > MAX_SPREAD:
            errors.append(f"chain lengths spread over {spread} flops, limit {MAX_SPREAD}")

    if arguments.order:
        order_errors = compare_order(arguments.order, results)
        errors.extend(order_errors)
        if not order_errors:
            print(f"order and lockups equal to {arguments.order}")

    with open(arguments.table, "w") as table:
        table.write("chain\tlength\tinverted\tlockups\tfirst\tlast\n")
        for result in results:
            table.write(f"{result['chain']}\t{result['length']}\t{result['inverted']}\t"
                        f"{result['lockups']}\t{result['first']}\t{result['last']}\n")

    for error in errors:
        print(f"CHAINS FAIL {error}")
    if errors:
        sys.exit(1)

    # generated include of the shift testbench
    length_list = ", ".join(str(result["length"]) for result in results)
    inverted_list = ", ".join(str(result["inverted"]) for result in results)
    with open(arguments.include, "w") as include:
        include.write("// " + "=" * 76 + "\n")
        include.write("// chains.svh : chain lengths and parity, written by trace_chains.py\n")
        include.write("// " + "=" * 76 + "\n")
        include.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{length_list}}};\n")
        include.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inverted_list}}};\n")
    print("CHAINS PASS")


if __name__ == "__main__":
    main()

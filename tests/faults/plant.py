#!/usr/bin/env python3
# ============================================================================
# plant.py : deliberate damage to built files for the fault runs
# ============================================================================
import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"plant: {message}")


# A fault edits a built file in place. Under a linked build folder that is
# the real build itself, so such a path is refused and only a copy of the
# project, whose build is a plain folder, can be damaged.
def writable(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if os.path.realpath(path) != os.path.abspath(path):
        fail(f"{path} lies behind a link, so it is not a copy")
    return path


def replace(path, text):
    with open(path + ".plant", "w") as output:
        output.write(text)
    os.replace(path + ".plant", path)


def instance_span(source, master, name):
    found = re.search(rf"\s{re.escape(master)}\s+\\{re.escape(name)}\s", source)
    if not found:
        fail(f"instance {name} ({master}) not found")
    return found.start(), source.index(";", found.start())


# ============================================================================
# Scan enable of one flop tied low
# ============================================================================
def scan_enable(arguments):
    netlist = writable(arguments.netlist)
    source = open(netlist).read()
    with open(arguments.chains) as table:
        table.readline()
        links = [line.rstrip("\n").split("\t") for line in table]
    flops = [fields[2].replace("\\", "") for fields in links
             if int(fields[0]) == arguments.chain and int(fields[1]) >= arguments.position]
    for name in flops:
        found = re.search(rf"\s(SDF[HL]x\d_ASAP7_75t_\w+)\s+\\{re.escape(name)}\s", source)
        if found:
            break
    else:
        fail(f"chain {arguments.chain} has no mux-scan flop from position {arguments.position}")
    start, end = instance_span(source, found.group(1), name)
    statement, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", source[start:end])
    if count != 1:
        fail(f"{name} has no SE pin")
    replace(netlist, source[:start] + statement + source[end:])
    print(f"plant: scan enable of {name} on chain {arguments.chain} tied low")


# ============================================================================
# Input of the cell behind a port left open
# ============================================================================
def open_input(arguments):
    netlist = writable(arguments.netlist)
    source = open(netlist).read()
    loads = list(re.finditer(rf"\.(\w+)\(\s*{re.escape(arguments.port)}\s*\)", source))
    if len(loads) != 1:
        fail(f"port {arguments.port} has {len(loads)} loads, expected the one cell behind it")
    load = loads[0]
    replace(netlist, source[:load.start()] + f".{load.group(1)}()" + source[load.end():])
    print(f"plant: pin {load.group(1)} behind port {arguments.port} left open")


# ============================================================================
# Write data bit of one macro tied high
# ============================================================================
def write_data(arguments):
    netlist = writable(arguments.netlist)
    source = open(netlist).read()
    name = f"{arguments.macro}.g_macro.u_macro"
    found = re.search(rf"\s(\w+)\s+\\{re.escape(name)}\s", source)
    if not found:
        fail(f"macro {name} not found")
    start, end = instance_span(source, found.group(1), name)
    statement = source[start:end]
    bus = re.search(r"\.(wd_in|wdata_in)\(\{([^}]*)\}\)", statement)
    if not bus:
        fail(f"{name} has no write data bus")
    nets = bus.group(2).split(",")
    if arguments.bit >= len(nets):
        fail(f"{name} write data has {len(nets)} bits")
    # The concatenation lists the most significant bit first.
    index = len(nets) - 1 - arguments.bit
    nets[index] = re.sub(r"\S+", "1'b1", nets[index], count=1)
    tied = statement[:bus.start(2)] + ",".join(nets) + statement[bus.end(2):]
    replace(netlist, source[:start] + tied + source[end:])
    print(f"plant: {bus.group(1)}[{arguments.bit}] of {name} tied high")


# ============================================================================
# Output port tied low
# ============================================================================
# The cell that drives the port keeps its place and its other pins, and its
# output is left open.
def tie_output(arguments):
    netlist = writable(arguments.netlist)
    source = open(netlist).read()
    port = arguments.port
    if not re.search(rf"^\s*output\s+{re.escape(port)}\s*;", source, re.MULTILINE):
        fail(f"{port} is not a scalar output of {netlist}")
    drivers = list(re.finditer(rf"\.(\w+)\(\s*{re.escape(port)}\s*\)", source))
    if len(drivers) != 1:
        fail(f"port {port} has {len(drivers)} connections, expected the one cell that drives it")
    driver = drivers[0]
    end = source.index(";", driver.end()) + 1
    tied = (source[:driver.start()] + f".{driver.group(1)}()" + source[driver.end():end]
            + f"\n  assign {port} = 1'b0;" + source[end:])
    replace(netlist, tied)
    print(f"plant: output {port} cut from pin {driver.group(1)} of its driver and tied low")


# ============================================================================
# Spur on every scan link of a routed DEF
# ============================================================================
def scan_spur(arguments):
    path = writable(arguments.def_file)
    units = None
    spurs = 0
    inside = False
    statement = []
    with open(path) as source, open(path + ".plant", "w") as output:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["NETS"]:
                inside = True
            elif words[:2] == ["END", "NETS"]:
                inside = False
            if not inside or words[:1] == ["NETS"]:
                output.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            routed = re.search(r"\+ ROUTED (M\d+) \( (\d+) (\d+)", text)
            if routed and re.search(r"\( \S+ SI \)", text.split("+", 1)[0]):
                if units is None:
                    fail("no UNITS DISTANCE MICRONS before NETS")
                layer, x, y = routed.group(1), routed.group(2), int(routed.group(3))
                far = y + round(arguments.length_um * units)
                text = text.rstrip()[:-1].rstrip() + f"\n      NEW {layer} ( {x} {y} ) ( {x} {far} ) ( {x} {y} ) ;\n"
                spurs += 1
            output.write(text)
    if not spurs:
        os.remove(path + ".plant")
        fail("no routed net reaches a scan input")
    os.replace(path + ".plant", path)
    print(f"plant: {spurs} scan links given a spur of {arguments.length_um} um out and back")


# ============================================================================
# Floorplan cell area scaled
# ============================================================================
def plan_area(arguments):
    plan = writable(arguments.plan)
    text = open(plan).read()
    found = re.search(r"(set cell_area_um2\s+)(\S+)", text)
    if not found:
        fail(f"{plan} sets no cell_area_um2")
    area = float(found.group(2)) * arguments.scale
    replace(plan, text[:found.start(2)] + f"{area:.1f}" + text[found.end(2):])
    print(f"plant: cell_area_um2 {found.group(2)} scaled by {arguments.scale} to {area:.1f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("scan-enable")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--position", type=int, default=1000)
    command.set_defaults(plant=scan_enable)

    command = commands.add_parser("open-input")
    command.add_argument("netlist")
    command.add_argument("--port", default="aresetn")
    command.set_defaults(plant=open_input)

    command = commands.add_parser("write-data")
    command.add_argument("netlist")
    command.add_argument("--macro", default="u_swb_2")
    command.add_argument("--bit", type=int, default=5)
    command.set_defaults(plant=write_data)

    command = commands.add_parser("tie-output")
    command.add_argument("netlist")
    command.add_argument("--port", default="tdo_en")
    command.set_defaults(plant=tie_output)

    command = commands.add_parser("scan-spur")
    command.add_argument("def_file")
    command.add_argument("--length-um", type=float, default=1.0)
    command.set_defaults(plant=scan_spur)

    command = commands.add_parser("plan-area")
    command.add_argument("plan")
    command.add_argument("--scale", type=float, default=0.9)
    command.set_defaults(plant=plan_area)

    arguments = parser.parse_args()
    arguments.plant(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())

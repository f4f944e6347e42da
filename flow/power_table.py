#!/usr/bin/env python3
# ============================================================================
# power_table.py : instance power summed by unit and by cell class
# ============================================================================
import argparse
import collections
import re
import sys

OUTPUT_PINS  = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
CLASSES      = ["memories", "clock tree", "clock gates", "registers", "register output inverters",
                "hold buffers", "other logic"]
SEQUENTIAL   = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
MEMORY       = re.compile(r"^fake")
UNIT         = re.compile(r"^(?:g_lane_macros\[\d\]\.)?(u_\w+?)(?:_\d+)?(?:[.$\[]|$)")
MEMORY_UNIT  = {"u_win": "u_capture", "u_swb": "u_capture", "u_spb": "u_corrector", "u_sin": "u_corrector",
                "u_d128": "u_fft", "u_d64": "u_fft", "u_dsb": "u_fft", "u_ref": "u_tracker"}
SEARCH_DEPTH = 40


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[0] != "instance" or header[-1] != "total_w":
            sys.exit(f"power_table: {path} has an unknown header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_table: {path} line {number} has {len(fields)} fields")
            power[fields[0]] = (fields[1], float(fields[-1]))
    return power


def read_netlist(path):
    # Flat netlist: one statement per instance, possibly over several lines.
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    drivers = {}
    loads = collections.defaultdict(list)
    pins = {}
    for match in statement.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        connected = {}
        for pin, net in connection.findall(ports):
            if not net:
                continue
            net = net.strip().lstrip("\\")
            connected[pin] = net
            base = re.sub(r"\[\d+\]$", "", pin)
            if pin in OUTPUT_PINS or base in OUTPUT_PINS or base.endswith("_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append(name)
        pins[name] = (cell, connected)
    return drivers, loads, pins


def unit_of_name(name):
    match = UNIT.match(name)
    if not match:
        return None
    unit = match.group(1)
    return MEMORY_UNIT.get(unit, unit)


def classify(name, cell, pins, drivers):
    if MEMORY.match(cell):
        return "memories"
    if cell.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "registers"
    if name.startswith(("clkbuf", "clkinv", "clkload")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if cell.startswith("INV"):
        net = pins[name][1].get("A")
        driver = drivers.get(net)
        if driver and SEQUENTIAL.match(pins[driver[0]][0]):
            return "register output inverters"
    return "other logic"


def unit_by_fanout(name, pins, loads, cache):
    # Cells without a hierarchical name belong to the unit of the first named
    # cell that their output reaches.
    if name in cache:
        return cache[name]
    frontier = [name]
    seen = {name}
    unit = None
    for _ in range(SEARCH_DEPTH):
        following = []
        for current in frontier:
            for pin, net in pins[current][1].items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if not (pin in OUTPUT_PINS or base in OUTPUT_PINS):
                    continue
                for load in loads.get(net, []):
                    found = cache.get(load) or unit_of_name(load)
                    if found:
                        unit = found
                        break
                    if load not in seen:
                        seen.add(load)
                        following.append(load)
                if unit:
                    break
            if unit:
                break
        if unit or not following:
            break
        frontier = following
    cache[name] = unit or "ports"
    return cache[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instance power table of the sign-off run")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--macro-mw", type=float, nargs=2, metavar=("RAM", "RF"), default=(3.0, 1.5),
                        help="array power added to each RAM and register file")
    parser.add_argument("--run", required=True, help="run named in the table's caption")
    args = parser.parse_args()

    power = read_power(args.power)
    drivers, loads, pins = read_netlist(args.netlist)

    sums = collections.defaultdict(float)
    counts = collections.defaultdict(int)
    cache = {}
    missing = 0
    for name, (cell, watts) in power.items():
        if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if name not in pins:
            missing += 1
            continue
        cell_class = classify(name, cell, pins, drivers)
        if cell_class == "clock tree":
            unit = "clock tree"
        else:
            unit = unit_of_name(name) or unit_by_fanout(name, pins, loads, cache)
        milliwatts = watts * 1e3
        if cell_class == "memories":
            milliwatts += args.macro_mw[1] if cell.startswith("fakeregfile") else args.macro_mw[0]
        sums[(unit, cell_class)] += milliwatts
        counts[(unit, cell_class)] += 1
    if missing:
        sys.exit(f"power_table: {missing} instances of the power table are not in the netlist")

    units = sorted({unit for unit, _ in sums}, key=lambda unit: -sum(sums[(unit, c)] for c in CLASSES))
    total = sum(sums.values())
    print(f"Power by unit and cell class in mW, from the sign-off power report of run {args.run},")
    print(f"with the array power of each memory added ({args.macro_mw[0]} mW a RAM, {args.macro_mw[1]} mW a register file).")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    for cell_class in CLASSES:
        print(f"     - {cell_class[0].upper() + cell_class[1:]}")
    print("     - Total")
    for unit in units + ["Total"]:
        row = [sum(sums[(u, c)] for u in units) if unit == "Total" else sums[(unit, c)] for c in CLASSES]
        print(f"   * - {unit}")
        for value in row:
            print(f"     - {value:.1f}")
        print(f"     - {sum(row):.1f}")
    print()
    print(f"Total {total:.2f} mW over {sum(counts.values())} instances.")
    for cell_class in CLASSES:
        number = sum(counts[(u, cell_class)] for u in units)
        print(f"  {cell_class}: {number} instances")


if __name__ == "__main__":
    main()

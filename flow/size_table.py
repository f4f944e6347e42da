#!/usr/bin/env python3
# ============================================================================
# size_table.py : cell count and area by unit and class
# ============================================================================
import argparse
import collections
import re
import sys

REGISTER      = re.compile(r"^(SDF|DFF)")
LATCH         = re.compile(r"^D[HL]Lx")
CLOCK_GATE    = re.compile(r"^ICGx")
INVERTER      = re.compile(r"^(INV|CKINV)")
REPEATER      = re.compile(r"^(BUF|HB|INV|CKINV)")
HOLD_CELL     = re.compile(r"^HB\dx")
PHYSICAL      = re.compile(r"^(FILLER|TAPCELL|DECAP)")
RTL_REGISTER  = re.compile(r"\$_(S?DFF|DLATCH|ALDFF)")
CLOCK_PORTS   = ("clk", "aclk", "tck")
# Nets this wide are clocks, resets and test controls, which say nothing
# about the unit of the cells on them.
WIDE_NET      = 32
UNNAMED       = "not assigned"
TOP_LEVEL     = "top level"

CLASSES = [
    "memories",
    "registers",
    "scan multiplexers",
    "lockup latches",
    "inverters at register outputs",
    "clock gates",
    "clock tree buffers and inverters",
    "hold and delay cells",
    "other logic",
]


def function(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# ============================================================================
# LEF sizes and pin directions
# ============================================================================
def read_lefs(paths):
    cells = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"area": None, "outputs": set(), "block": False}
            elif name and words[0] == "CLASS" and words[1:2] == ["BLOCK"]:
                cells[name]["block"] = True
            elif name and words[0] == "SIZE":
                cells[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                cells[name]["outputs"].add(pin)
            elif name and words == ["END", name]:
                name = pin = None
    return cells


# ============================================================================
# Netlist
# ============================================================================
def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip() and "'" not in net]


def read_netlist(path):
    source = open(path).read()
    start = source.index("module ")
    body = source[source.index(";", start) + 1:source.rindex("endmodule")]
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", re.S)
    instances = {}
    for text in body.split(";"):
        found = statement.match(text)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        master, name = found.group(1), found.group(2).lstrip("\\")
        pins = {pin: nets_of(nets) for pin, nets in connection.findall(found.group(3))}
        instances[name] = (master, pins)
    if not instances:
        raise SystemExit(f"size_table: no cell instances in {path}")
    return instances


# ============================================================================
# Units
# ============================================================================
# The unit is the top-level instance that a name begins with, and the
# numbered copies of one wrapper (u_swb_0 to u_swb_3) count as one unit.
# Registers named in the RTL of the top module itself are the top level.
def named_unit(name):
    parts = name.split(".")
    if parts[0].startswith("g_") and len(parts) > 1:
        head = re.sub(r"\[\d+\]$", "", parts[0]) + "." + parts[1]
    elif parts[0].startswith("u_") and len(parts) > 1:
        head = parts[0]
    elif RTL_REGISTER.search(parts[0]):
        return TOP_LEVEL
    else:
        return None
    return re.sub(r"_\d+$", "", head)


# Cells without a unit in their name (the synthesized logic and the cells
# that the layout adds) take the unit that most of their neighbours have,
# spreading out from the named registers and macros.
def assign_units(instances):
    units = {name: named_unit(name) for name in instances}
    net_cells = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for nets in pins.values():
            for net in nets:
                net_cells[net].append(name)
    neighbours = {}
    for name, (master, pins) in instances.items():
        near = []
        for nets in pins.values():
            for net in nets:
                cells = net_cells[net]
                if len(cells) <= WIDE_NET:
                    near.extend(cell for cell in cells if cell != name)
        neighbours[name] = near

    waiting = [name for name, unit in units.items() if unit is None]
    while waiting:
        found = {}
        for name in waiting:
            votes = collections.Counter(units[cell] for cell in neighbours[name] if units[cell])
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        waiting = [name for name in waiting if name not in found]
    for name in waiting:
        units[name] = UNNAMED
    return units


# ============================================================================
# Classes
# ============================================================================
def clock_tree(instances, cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        outputs = cells.get(master, {}).get("outputs", set())
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    # Repeaters reached from a clock port, through clock gates as well.
    tree = set()
    waiting = [port for port in CLOCK_PORTS]
    seen = set(waiting)
    while waiting:
        net = waiting.pop()
        for name, pin in loads.get(net, []):
            master = function(instances[name][0])
            if REPEATER.match(master) and pin == "A":
                tree.add(name)
            elif not (CLOCK_GATE.match(master) and pin == "CLK"):
                continue
            for output in ("Y", "GCLK"):
                for next_net in instances[name][1].get(output, []):
                    if next_net not in seen:
                        seen.add(next_net)
                        waiting.append(next_net)
    return tree, drivers


def classify(instances, cells):
    tree, drivers = clock_tree(instances, cells)
    classes = {}
    for name, (master, pins) in instances.items():
        kind = function(master)
        if PHYSICAL.match(kind):
            continue
        if cells.get(master, {}).get("block"):
            classes[name] = "memories"
        elif REGISTER.match(kind):
            classes[name] = "registers"
        elif name.endswith(".scan_mux"):
            classes[name] = "scan multiplexers"
        elif LATCH.match(kind):
            classes[name] = "lockup latches"
        elif CLOCK_GATE.match(kind):
            classes[name] = "clock gates"
        elif name in tree:
            classes[name] = "clock tree buffers and inverters"
        elif INVERTER.match(kind) and any(
                REGISTER.match(function(instances[drivers[net]][0]))
                for net in pins.get("A", []) if net in drivers):
            classes[name] = "inverters at register outputs"
        elif HOLD_CELL.match(kind) or name.startswith("hold"):
            classes[name] = "hold and delay cells"
        else:
            classes[name] = "other logic"
    return classes


# ============================================================================
# Tables
# ============================================================================
def list_table(title, label, rows, total, registers=None):
    widths = "35 15 15 15 20" if registers else "40 20 20 20"
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {widths}", "",
             f"   * - {label}", "     - Cells"]
    lines += ["     - Registers"] if registers else []
    lines += ["     - Area (um2)", "     - Area share"]
    for name, (count, area) in rows:
        lines += [f"   * - {name}", f"     - {count:,}"]
        lines += [f"     - {registers.get(name, 0):,}"] if registers else []
        lines += [f"     - {area:,.0f}", f"     - {100 * area / total[1]:.1f}%"]
    lines += ["   * - Total", f"     - {total[0]:,}"]
    lines += [f"     - {sum(registers.values()):,}"] if registers else []
    lines += [f"     - {total[1]:,.0f}", "     - 100.0%"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    cells = read_lefs(arguments.lef)
    instances = read_netlist(arguments.netlist)
    unknown = sorted({master for master, _ in instances.values() if master not in cells})
    if unknown:
        raise SystemExit(f"size_table: no LEF size for {', '.join(unknown[:10])}")
    classes = classify(instances, cells)
    logic = {name: instances[name] for name in classes}
    units = assign_units(logic)

    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.Counter()
    for name, kind in classes.items():
        area = cells[instances[name][0]]["area"]
        unit = units[name]
        for table, key in ((by_unit, unit), (by_class, kind)):
            table[key][0] += 1
            table[key][1] += area
        if kind == "registers":
            registers[unit] += 1
    total = (len(classes), sum(area for _, area in by_class.values()))

    unit_rows = sorted(by_unit.items(), key=lambda item: -item[1][1])
    class_rows = [(kind, by_class[kind]) for kind in CLASSES if kind in by_class]
    title = f" {arguments.title}" if arguments.title else ""
    print(list_table(f"Cells by unit{title}", "Unit", unit_rows, total, registers))
    print()
    print(list_table(f"Cells by class{title}", "Class", class_rows, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())

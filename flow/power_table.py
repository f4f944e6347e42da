#!/usr/bin/env python3
# ============================================================================
# power_table.py : instance power summed by unit and by cell class
# ============================================================================
import argparse
import collections
import sys

import size_table

# Columns of the table: the size table's classes, with the few scan
# multiplexers and lockup latches counted as other logic.
COLUMNS = [
    ("memories", "Memories"),
    ("clock tree buffers and inverters", "Clock tree"),
    ("clock gates", "Clock gates"),
    ("registers", "Registers"),
    ("inverters at register outputs", "Register output inverters"),
    ("hold and delay cells", "Hold cells"),
    ("other logic", "Other logic"),
]
FOLDED  = {"scan multiplexers": "other logic", "lockup latches": "other logic"}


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instance power table of the sign-off run")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro-mw", type=float, nargs=2, metavar=("RAM", "RF"), default=(3.0, 1.5),
                        help="array power added to each RAM and register file")
    parser.add_argument("--run", required=True, help="run named in the table's introduction")
    args = parser.parse_args()

    power = read_power(args.power)
    cells = size_table.read_lefs(args.lef)
    instances = size_table.read_netlist(args.netlist)
    classes = size_table.classify(instances, cells)
    units = size_table.assign_units({name: instances[name] for name in classes})

    sums = collections.defaultdict(float)
    counts = collections.Counter()
    missing = [name for name in classes if name not in power]
    if missing:
        sys.exit(f"power_table: {len(missing)} cells of the netlist have no power, {missing[0]} first")
    for name, kind in classes.items():
        kind = FOLDED.get(kind, kind)
        milliwatts = power[name][1] * 1e3
        if kind == "memories":
            milliwatts += args.macro_mw[1] if instances[name][0].startswith("fakeregfile") else args.macro_mw[0]
        unit = "clock tree" if kind == "clock tree buffers and inverters" else units[name]
        sums[(unit, kind)] += milliwatts
        counts[kind] += 1

    unit_names = sorted({unit for unit, _ in sums}, key=lambda unit: -sum(sums[(unit, k)] for k, _ in COLUMNS))
    print(f"Power by unit and cell class in mW, from the sign-off power report of run {args.run}, with the")
    print(f"array power of each memory added ({args.macro_mw[0]} mW a RAM, {args.macro_mw[1]} mW a register file).")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 16 12 12 12 12 12 12 12 12")
    print()
    print("   * - Unit")
    for _, title in COLUMNS:
        print(f"     - {title}")
    print("     - Total")
    for unit in unit_names + ["Total"]:
        row = [sum(sums[(u, kind)] for u in unit_names) if unit == "Total" else sums[(unit, kind)]
               for kind, _ in COLUMNS]
        print(f"   * - {unit}")
        for value in row:
            print(f"     - {value:.1f}")
        print(f"     - {sum(row):.1f}")
    print()
    print(f"Total {sum(sums.values()):.2f} mW. Cells: " +
          ", ".join(f"{title.lower()} {counts[kind]:,}" for kind, title in COLUMNS) + ".")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain order by place and clock tree
# ============================================================================
import argparse
import csv
import sys

# ============================================================================
# Chain targets
# ============================================================================
CHAINS            = 16
COLUMNS_PER_STRIP = 4       # even, so that each chain ends at the south edge
LEAST_SPREAD      = 8       # longest less shortest, in flops
CLOCK_ORDER       = ["clk", "aclk", "tck"]


def read_flops(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def tree_of(flop):
    return (flop["clock"], flop["edge"])


def units_of(flops):
    # A synchronizer's first stage is always followed by its second, so no
    # chain ends on it and its output feeds the next stage alone.
    by_name = {flop["name"]: flop for flop in flops}
    second_stages = {}
    for flop in flops:
        if flop["sync_first"] == "1":
            second = flop["name"].replace("sync_stage1_reg", "sync_stage2_reg")
            if second not in by_name:
                sys.exit(f"scan_chains: no second stage for {flop['name']}")
            second_stages[second] = flop["name"]
    units = []
    for flop in flops:
        if flop["name"] in second_stages:
            continue
        unit = [flop]
        if flop["sync_first"] == "1":
            unit.append(by_name[flop["name"].replace("sync_stage1_reg", "sync_stage2_reg")])
        units.append(unit)
    return units


def snake(units):
    # Up the first column, down the next, and so on across the strip.
    xs = sorted(float(unit[0]["x"]) for unit in units)
    columns = [[] for _ in range(COLUMNS_PER_STRIP)]
    for unit in units:
        rank = xs.index(float(unit[0]["x"]))
        columns[min(COLUMNS_PER_STRIP - 1, rank * COLUMNS_PER_STRIP // len(units))].append(unit)
    order = []
    for index, column in enumerate(columns):
        column.sort(key=lambda unit: float(unit[0]["y"]), reverse=bool(index % 2))
        order += column
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    unknown = {flop["clock"] for flop in flops} - set(CLOCK_ORDER)
    if unknown:
        sys.exit(f"scan_chains: flops on no known clock tree: {sorted(unknown)}")
    units = sorted(units_of(flops), key=lambda unit: float(unit[0]["x"]))
    total = len(flops)

    # ========================================================================
    # Strips of equal flop count, west to east
    # ========================================================================
    strips = [[] for _ in range(CHAINS)]
    counted = 0
    for unit in units:
        chain = min(CHAINS - 1, counted * CHAINS // total)
        strips[chain].append(unit)
        counted += len(unit)

    lengths = [sum(len(unit) for unit in strip) for strip in strips]
    if max(lengths) - min(lengths) > LEAST_SPREAD:
        sys.exit(f"scan_chains: lengths {min(lengths)} to {max(lengths)} spread over {LEAST_SPREAD}")

    # ========================================================================
    # Order and lockup latches
    # ========================================================================
    lockups = 0
    with open(args.output, "w") as output:
        output.write("chain\tposition\tname\tscan_in\tlockup\n")
        for chain, strip in enumerate(strips):
            previous_tree = None
            position = 0
            # Each clock tree and edge is snaked on its own, so a chain
            # crosses between them at most once per tree it holds. Falling
            # edge flops come after the rising ones of their tree, behind a
            # lockup latch, so that none of them loads the same bit as the
            # flop before it.
            trees = sorted({tree_of(unit[0]) for unit in strip},
                           key=lambda tree: (CLOCK_ORDER.index(tree[0]), tree[1] != "H"))
            ordered = []
            for tree in trees:
                ordered += snake([unit for unit in strip if tree_of(unit[0]) == tree])
            for unit in ordered:
                for flop in unit:
                    lockup = int(previous_tree is not None and tree_of(flop) != previous_tree)
                    lockups += lockup
                    output.write(f"{chain}\t{position}\t{flop['name']}\t{flop['scan_in']}\t{lockup}\n")
                    previous_tree = tree_of(flop)
                    position += 1
    print(f"scan_chains: {total} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, {lockups} lockup latches")


if __name__ == "__main__":
    main()

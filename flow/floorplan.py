#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline and macro places from the netlist
# ============================================================================
import argparse
import math
import re
import sys

from bumps import lattice

# ============================================================================
# Floorplan targets
# ============================================================================
CORE_WIDTH   = 317.952  # outline of RTL freeze: 63% of the core, 2:1
CORE_HEIGHT  = 159.3
SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.27
MACRO_GRID   = 2.16     # rows and M4 tracks both fall on it
CORE_MARGIN  = 2.16     # die edge to core edge
NORTH_BAND   = 21.6     # stream registers between the north pins and macros
PIN_CHANNEL  = 8.64     # between the pin edges of a mirrored pair
BACK_GAP     = 4.32     # between the pinless edges of two pairs
CENTRE_GAP   = 4.32     # each side of the vertical centre line

MACRO_PATTERN = re.compile(r"(?:g_lane_macros\[(\d)\]\.)?u_(win|swb|spb|sin|d128|d64|dsb|ref)(?:_(\d))?\.")


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                    blocks.add(name)
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def read_instances(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    found = []
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid, 4)


def pair_row(pairs, sizes, x_start, y):
    # A mirrored pair faces its pins into one channel: the first macro is
    # flipped so that its left-edge pins come to its right side.
    places = []
    x = x_start
    for index, (first, second) in enumerate(pairs):
        if index:
            x += BACK_GAP
        x = snap(x, SITE_WIDTH, up=True)
        places.append((first[1], x, y, "MY"))
        x = snap(x + sizes[first[0]][0] + PIN_CHANNEL, SITE_WIDTH, up=True)
        places.append((second[1], x, y, "R0"))
        x += sizes[second[0]][0]
    return places, x


def row_width(pairs, sizes):
    return sum(sizes[a[0]][0] + sizes[b[0]][0] + PIN_CHANNEL for a, b in pairs) + BACK_GAP * (len(pairs) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)

    # ========================================================================
    # Outline
    # ========================================================================
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for cell, name in instances:
        if cell not in sizes:
            sys.exit(f"floorplan: no LEF size for {cell} ({name})")
        width, height = sizes[cell]
        if cell in blocks:
            macro_area += width * height
            match = MACRO_PATTERN.match(name)
            if not match:
                sys.exit(f"floorplan: macro {name} belongs to no known memory")
            lane, function, number = match.groups()
            index = int(lane if lane is not None else number)
            macros[(function, index)] = (cell, name)
        else:
            cell_area += width * height
    instance_cells = {name: cell for cell, name in macros.values()}
    if len(macros) != 20:
        sys.exit(f"floorplan: expected 20 macros, found {len(macros)}")

    # The outline was sized at RTL freeze and stays fixed, so that a later
    # netlist changes the utilization and never the die.
    core_width = CORE_WIDTH
    core_height = CORE_HEIGHT
    die_width = round(core_width + 2 * CORE_MARGIN, 4)
    die_height = round(core_height + 2 * CORE_MARGIN, 4)
    core_top = CORE_MARGIN + core_height
    centre = CORE_MARGIN + core_width / 2

    # ========================================================================
    # North macro row
    # ========================================================================
    # Window and sweep buffer west of centre, spectrum buffer and sine
    # tables east of it, with a band for the stream registers above.
    def pairs(*names):
        return [(macros[a], macros[b]) for a, b in names]

    west_pairs = pairs((("win", 0), ("win", 1)), (("swb", 0), ("swb", 1)), (("swb", 2), ("swb", 3)))
    east_pairs = pairs((("spb", 0), ("spb", 1)), (("spb", 2), ("spb", 3)), (("sin", 0), ("sin", 1)))
    north_height = max(sizes[cell][1] for pair in west_pairs + east_pairs for cell, _ in pair)
    north_y = snap(core_top - NORTH_BAND - north_height, MACRO_GRID)
    west_start = max(CORE_MARGIN, snap(centre - CENTRE_GAP - row_width(west_pairs, sizes), SITE_WIDTH))
    places, west_end = pair_row(west_pairs, sizes, west_start, north_y)
    east_start = snap(max(centre + CENTRE_GAP, west_end + BACK_GAP), SITE_WIDTH, up=True)
    east_places, east_end = pair_row(east_pairs, sizes, east_start, north_y)
    places += east_places
    if east_end > CORE_MARGIN + core_width:
        sys.exit(f"floorplan: north macro row needs {east_end - CORE_MARGIN:.1f} um of {core_width:.1f}")

    # ========================================================================
    # South macro row
    # ========================================================================
    # Delay lines sit flush with the south edge under the lane stages that
    # use them: the 128 delay under the first stage, the 64 delay after it,
    # and the sub-block delay at the end of the lanes. They are clocked in
    # every cycle, so each pair is centred between the two bumps of the south
    # row nearest its stage, with a VDD and a VSS bump 25 um to either side.
    south_y = CORE_MARGIN
    columns = lattice(core_width + 2 * CORE_MARGIN)
    midpoints = [(west + east) / 2 for west, east in zip(columns, columns[1:])]
    for function, share in (("d128", 0.24), ("d64", 0.38), ("dsb", 0.72)):
        pair = pairs(((function, 0), (function, 1)))
        centre = min(midpoints, key=lambda x: abs(x - CORE_MARGIN - share * core_width))
        start = snap(centre - row_width(pair, sizes) / 2, SITE_WIDTH)
        south_places, _ = pair_row(pair, sizes, start, south_y)
        places += south_places

    # ========================================================================
    # Reference macros
    # ========================================================================
    # East centre beside the tracker, midway between the macro rows, centred
    # between the two easternmost bump columns, where a bump row crosses it
    # and a VDD and a VSS bump stand 25 um to either side.
    pair = pairs((("ref", 0), ("ref", 1)))
    reference_height = sizes[pair[0][0][0]][1]
    reference_width = row_width(pair, sizes)
    reference_y = snap((CORE_MARGIN + north_y - reference_height) / 2, MACRO_GRID)
    column = (columns[-2] + columns[-1]) / 2
    reference_x = snap(column - reference_width / 2, SITE_WIDTH)
    reference_places, _ = pair_row(pair, sizes, reference_x, reference_y)
    places += reference_places

    boxes = [(name, x, y, x + sizes[instance_cells[name]][0], y + sizes[instance_cells[name]][1])
             for name, x, y, _ in places]
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]:
                sys.exit(f"floorplan: {first[0]} overlaps {second[0]}")

    with open(args.output, "w") as plan:
        plan.write("# generated by flow/floorplan.py from the synthesized netlist\n")
        plan.write(f"set cell_area_um2  {cell_area:.1f}\n")
        plan.write(f"set macro_area_um2 {macro_area:.1f}\n")
        plan.write(f"set die_area  {{0 0 {die_width} {die_height}}}\n")
        plan.write(f"set core_area {{{CORE_MARGIN} {CORE_MARGIN} {round(CORE_MARGIN + core_width, 4)} {round(core_top, 4)}}}\n")
        plan.write("set macro_places {\n")
        for name, x, y, orientation in places:
            width, height = sizes[instance_cells[name]]
            plan.write(f"  {{{name}}} {x:.3f} {y:.3f} {orientation} {width:.3f} {height:.3f}\n")
        plan.write("}\n")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_width:.2f} x {core_height:.2f} um at {utilization:.2%}")


if __name__ == "__main__":
    main()

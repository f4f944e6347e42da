#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
import argparse
import re
import sys

# ============================================================================
# Targets
# ============================================================================
UTILIZATION     = 0.63      # synthesized cells and macros over the core
UTILIZATION_TOL = 0.01
PLACED_CEILING  = 0.80      # after scan, taps and repair
ASPECT          = 2.0
FREEZE_DIE      = (322.272, 163.62)   # outline of RTL freeze
ASPECT_TOL      = 0.02
MACRO_HALO      = 2.16      # no standard cell this close to a macro
CHAINS          = 16
CHAIN_SPREAD    = 8
TOP_SIGNAL      = 7         # M7
PIN_LAYERS      = {"north": "M5", "south": "M5", "west": "M4"}
MACRO_ROWS      = {"win": "north", "swb": "north", "spb": "north", "sin": "north",
                   "d128": "south", "d64": "south", "dsb": "south", "ref": "east"}

failures = []


def fail(message):
    failures.append(message)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = text.split("COMPONENTS", 2)[1]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, cell, x, y, orientation = match.groups()
        components[name] = (cell, int(x) / units, int(y) / units, orientation)
    pins = {}
    section = text.split("\nPINS", 1)[1].split("END PINS", 1)[0]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not place:
            fail(f"pin {name} is not placed")
            continue
        pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    return die, components, pins


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    die, components, pins = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    plan = open(args.plan).read()
    core = [float(value) for value in re.search(r"set core_area\s+\{([^}]*)\}", plan).group(1).split()]
    planned_cells = float(re.search(r"set cell_area_um2\s+(\S+)", plan).group(1))
    planned_macros = float(re.search(r"set macro_area_um2\s+(\S+)", plan).group(1))
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # ========================================================================
    # Outline and utilization
    # ========================================================================
    if abs(die[2] - die[0] - FREEZE_DIE[0]) > 1e-3 or abs(die[3] - die[1] - FREEZE_DIE[1]) > 1e-3:
        fail(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is not the outline of RTL freeze")
    if abs(core_width / core_height - ASPECT) > ASPECT_TOL:
        fail(f"core {core_width:.1f} x {core_height:.1f} um is not {ASPECT}:1")
    planned = (planned_cells + planned_macros) / (core_width * core_height)
    if abs(planned - UTILIZATION) > UTILIZATION_TOL:
        fail(f"synthesized utilization {planned:.3f}, target {UTILIZATION}")
    placed_area = 0.0
    for name, (cell, x, y, orientation) in components.items():
        if cell not in sizes:
            fail(f"no size for {cell}")
            continue
        if not cell.startswith(("FILLER", "DECAP")):
            placed_area += sizes[cell][0] * sizes[cell][1]
    placed = placed_area / (core_width * core_height)
    if placed > PLACED_CEILING:
        fail(f"placed utilization {placed:.3f} over {PLACED_CEILING}")

    # ========================================================================
    # Macros: rows, orientation and keep-outs
    # ========================================================================
    macros = {name: value for name, value in components.items() if value[0].startswith("fake")}
    if len(macros) != 20:
        fail(f"{len(macros)} macros, expected 20")
    centre = (core[0] + core[2]) / 2
    boxes = []
    for name, (cell, x, y, orientation) in macros.items():
        width, height = sizes[cell]
        boxes.append((x, y, x + width, y + height))
        function = re.search(r"u_(win|swb|spb|sin|d128|d64|dsb|ref)", name).group(1)
        row = MACRO_ROWS[function]
        middle_y = y + height / 2
        if row == "north" and middle_y < core[1] + core_height * 0.55:
            fail(f"{name} is not in the north row")
        if row == "south" and y > core[1] + 0.5:
            fail(f"{name} is not on the south edge")
        if row == "east" and x < core[0] + 0.75 * core_width:
            fail(f"{name} is not at the east side")
        if function in ("win", "swb") and x + width > centre:
            fail(f"{name} lies east of the centre")
        if function in ("spb", "sin") and x < centre:
            fail(f"{name} lies west of the centre")
        if orientation not in ("N", "FN"):
            fail(f"{name} has orientation {orientation}, not R0 or MY")
    # Mirrored pairs: each pin edge faces the pin edge of its neighbour.
    for name, (cell, x, y, orientation) in macros.items():
        width, height = sizes[cell]
        pin_edge = x + width if orientation == "FN" else x
        facing = [other for other, (other_cell, ox, oy, other_orientation) in macros.items()
                  if other != name and abs(oy - y) < 1.0 and other_orientation != orientation
                  and abs((ox if other_orientation == "N" else ox + sizes[other_cell][0]) - pin_edge) < 12.0]
        if not facing:
            fail(f"{name} shares its pin channel with no mirrored neighbour")
    for name, (cell, x, y, orientation) in components.items():
        if cell.startswith("fake") or cell not in sizes:
            continue
        width, height = sizes[cell]
        for x0, y0, x1, y1 in boxes:
            if x < x1 + MACRO_HALO - 0.01 and x + width > x0 - MACRO_HALO + 0.01 and \
               y < y1 + MACRO_HALO - 0.01 and y + height > y0 - MACRO_HALO + 0.01:
                fail(f"{name} lies inside the keep-out of a macro")
                break

    # ========================================================================
    # Pins: sides, layers and stream order
    # ========================================================================
    def side(x, y):
        if y >= die[3] - 0.5:
            return "north"
        if y <= die[1] + 0.5:
            return "south"
        if x <= die[0] + 0.5:
            return "west"
        return "east"

    for name, (layer, x, y) in pins.items():
        where = side(x, y)
        if name.startswith(("s_axis_", "m_axis_")):
            wanted = "north"
        elif name.startswith("s_axil_") or name == "irq":
            wanted = "west"
        else:
            wanted = "south"
        if where != wanted:
            fail(f"pin {name} on the {where} edge, not {wanted}")
        elif layer != PIN_LAYERS[wanted]:
            fail(f"pin {name} on {layer}, not {PIN_LAYERS[wanted]}")
    order = []
    for bit in range(64):
        order += [f"s_axis_tdata[{bit}]", f"m_axis_tdata[{bit}]"]
    xs = [pins[name][1] for name in order if name in pins]
    if len(xs) != len(order) or xs != sorted(xs):
        fail("north stream pins are not in the hub's order from the west corner")
    controls = [pins[name][1] for name in pins if name.startswith(("s_axis_t", "m_axis_t")) and "tdata" not in name]
    if len(xs) == 128 and controls and not (xs[63] < min(controls) and max(controls) < xs[64]):
        fail("north control pins are not between bits 31 and 32")

    # ========================================================================
    # Routing layers
    # ========================================================================
    settings = open(args.settings).read()
    for kind in ("signal", "clock"):
        match = re.search(rf"set {kind}_layers\s+M(\d)-M(\d)", settings)
        if not match:
            fail(f"no {kind} layer range in the settings")
        elif int(match.group(2)) > TOP_SIGNAL or int(match.group(1)) < 1:
            fail(f"{kind} layers M{match.group(1)}-M{match.group(2)} leave M1 to M{TOP_SIGNAL}")

    # ========================================================================
    # Scan chains
    # ========================================================================
    lengths = {}
    for line in open(args.chains).readlines()[1:]:
        chain, position, name, scan_in, lockup = line.rstrip("\n").split("\t")
        lengths[chain] = lengths.get(chain, 0) + 1
        if name not in components:
            fail(f"chain flop {name} is not placed")
    if len(lengths) != CHAINS:
        fail(f"{len(lengths)} scan chains, expected {CHAINS}")
    elif max(lengths.values()) - min(lengths.values()) > CHAIN_SPREAD:
        fail(f"chain lengths {min(lengths.values())} to {max(lengths.values())} spread over {CHAIN_SPREAD}")
    scan_flops = sum(1 for cell, *_ in components.values() if cell.startswith(("SDF", "DFFASRHQN")))
    plain_flops = sum(1 for cell, *_ in components.values() if re.match(r"DFF(H|L)Q", cell))
    if plain_flops:
        fail(f"{plain_flops} flops without a scan twin")
    if scan_flops != sum(lengths.values()):
        fail(f"{scan_flops} scan flops placed, {sum(lengths.values())} on chains")

    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, synthesized {planned:.1%}, placed {placed:.1%}, "
          f"{len(macros)} macros, {len(pins)} pins, {len(lengths)} chains of "
          f"{min(lengths.values(), default=0)} to {max(lengths.values(), default=0)}")
    for message in failures:
        print(f"FAIL {message}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

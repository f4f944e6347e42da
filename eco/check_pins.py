#!/usr/bin/env python3
# ============================================================================
# check_pins.py : pins of an ECO layout against its start layout
# ============================================================================
import argparse
import re
import sys

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
LAYER     = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE     = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
DIE       = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def fail(message):
    sys.exit(f"check_pins: FAIL {message}")


def read_pins(path):
    # Each pin's shape and place, and the die, from a DEF's PINS section.
    pins = {}
    die = None
    name = None
    inside = False
    for line in open(path):
        if die is None:
            match = DIE.match(line)
            if match:
                die = tuple(int(value) for value in match.groups())
        if line.startswith("PINS "):
            inside = True
            continue
        if line.startswith("END PINS"):
            break
        if not inside:
            continue
        match = PIN_START.match(line)
        if match:
            name = match.group(1)
            pins[name] = {"shapes": [], "place": None}
        elif name is None:
            fail(f"{path}: unparsed pin line '{line.strip()[:60]}'")
        for layer in LAYER.finditer(line):
            pins[name]["shapes"].append(layer.groups())
        place = PLACE.search(line)
        if place:
            pins[name]["place"] = place.groups()
    if die is None or not pins:
        fail(f"{path}: no die or no pins")
    for name, pin in pins.items():
        if not pin["shapes"] or pin["place"] is None:
            fail(f"{path}: pin {name} has no shape or place")
    return die, pins


def edge(pin, die):
    x, y = int(pin["place"][0]), int(pin["place"][1])
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def order(pins, die, names):
    # Pins of each edge in order along it.
    edges = {}
    for name in names:
        side = edge(pins[name], die)
        along = int(pins[name]["place"][0 if side in ("south", "north") else 1])
        edges.setdefault(side, []).append((along, name))
    return {side: [name for _, name in sorted(items)] for side, items in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--new", action="append", default=[], help="PIN:EDGE:LAYER:AFTER:BEFORE")
    args = parser.parse_args()

    start_die, start = read_pins(args.start)
    final_die, final = read_pins(args.final)
    if start_die != final_die:
        fail(f"the die changed from {start_die} to {final_die}")

    missing = sorted(set(start) - set(final))
    if missing:
        fail(f"pins lost: {', '.join(missing[:10])}")
    changed = [name for name in start if start[name] != final[name]]
    if changed:
        fail(f"{len(changed)} pins changed shape or place: {', '.join(changed[:10])}")

    expected = {item.split(":")[0]: item.split(":")[1:] for item in args.new}
    added = sorted(set(final) - set(start))
    if sorted(expected) != added:
        fail(f"new pins are {added}, expected {sorted(expected)}")

    start_order = order(start, start_die, start)
    final_order = order(final, final_die, final)
    kept = {side: [name for name in names if name in start] for side, names in final_order.items()}
    if kept != start_order:
        moved = [side for side in set(start_order) | set(kept) if start_order.get(side) != kept.get(side)]
        fail(f"the order of the start pins changed on the {', '.join(sorted(moved))} edge")

    for name, (side, layer, after, before) in expected.items():
        if edge(final[name], final_die) != side:
            fail(f"{name} is not on the {side} edge")
        if any(shape[0] != layer for shape in final[name]["shapes"]):
            fail(f"{name} is not on {layer}")
        names = final_order[side]
        index = names.index(name)
        if index == 0 or names[index - 1] != after or index + 1 == len(names) or names[index + 1] != before:
            fail(f"{name} does not lie between {after} and {before}")

    print(f"check_pins: {len(start)} start pins unchanged in shape, place and order; "
          f"{', '.join(added)} added as planned")
    print("check_pins: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# pins.py : port sides and order along the die edges
# ============================================================================
import argparse
import re
import sys

# ============================================================================
# Pin targets
# ============================================================================
TRACK_PITCH  = 0.048    # M4 and M5
TRACK_OFFSET = 0.012
LEAST_PITCH  = 0.48     # between two pins of one edge
EDGE_LAYERS  = {"north": "M5", "south": "M5", "west": "M4"}
SCAN_CHAINS  = 16
SOUTH_CENTRE = 0.57     # clock entry and TAP, between the south macros


def read_ports(netlist):
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    ports = []
    with open(netlist) as text:
        for line in text:
            if line.lstrip().startswith("wire"):
                break
            match = declaration.match(line)
            if not match:
                continue
            _, high, low, name = match.groups()
            if high is None:
                ports.append(name)
            else:
                step = -1 if int(high) >= int(low) else 1
                ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) - step, -step)]
    return ports


def read_plan(path):
    plan = {}
    text = open(path).read()
    for key in ("die_area", "core_area"):
        plan[key] = [float(value) for value in re.search(rf"set {key}\s+\{{([^}}]*)\}}", text).group(1).split()]
    entries = re.findall(r"\{(\S+)\}\s+([\d.]+)\s+([\d.]+)\s+(\w+)\s+([\d.]+)\s+([\d.]+)", text.split("set macro_places", 1)[1])
    plan["macros"] = [(float(x), float(y), float(x) + float(width), float(y) + float(height))
                      for _, x, y, _, width, height in entries]
    return plan


def on_track(value):
    return round(TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH, 3)


def spread(names, low, high):
    step = (high - low) / len(names)
    return [(name, low + step * (index + 0.5)) for index, name in enumerate(names)]


def settle(wanted, blocked, low, high):
    # Each pin goes to the free place nearest to where it is wanted, in
    # order, never closer than LEAST_PITCH to one already placed.
    taken = []
    result = []
    for name, position in sorted(wanted, key=lambda item: item[1]):
        candidates = []
        for offset in range(0, 4000):
            for sign in (1, -1):
                place = on_track(position + sign * offset * TRACK_PITCH)
                if not low <= place <= high:
                    continue
                if any(start - LEAST_PITCH < place < end + LEAST_PITCH for start, end in blocked):
                    continue
                if any(abs(place - other) < LEAST_PITCH for other in taken):
                    continue
                candidates.append(place)
            if candidates:
                break
        if not candidates:
            sys.exit(f"pins: no room for {name}")
        taken.append(candidates[0])
        result.append((name, candidates[0]))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist)
    plan = read_plan(args.plan)
    _, _, die_width, die_height = plan["die_area"]
    core_left, core_bottom, core_right, core_top = plan["core_area"]

    # ========================================================================
    # North: both streams in the stream hub's order
    # ========================================================================
    # The valids, ready and sideband go between bits 31 and 32, since each
    # fans out to registers along the whole edge: m_axis_tready reached
    # 253 um from the east end in r18.
    data = []
    for bit in range(64):
        data += [f"s_axis_tdata[{bit}]", f"m_axis_tdata[{bit}]"]
    sideband = [port for port in ports if port.startswith(("s_axis_", "m_axis_")) and port not in data]
    north = data[:64] + sideband + data[64:]

    # ========================================================================
    # West: AXI4-Lite and interrupt, north to south
    # ========================================================================
    west = [port for port in ports if port.startswith("s_axil_") or port == "irq"]

    # ========================================================================
    # South: scan pairs over their chains, the rest at the centre
    # ========================================================================
    scan = [port for port in ports if port.startswith(("scan_in", "scan_out"))]
    south_rest = [port for port in ports if port not in north + west + scan]

    placed = set(north + west + scan + south_rest)
    if placed != set(ports) or len(ports) != len(placed):
        sys.exit("pins: ports and sides disagree")

    # Macros that touch an edge block the pins along their span.
    macro_boxes = plan["macros"]
    south_blocked = [(x0, x1) for x0, y0, x1, y1 in macro_boxes if y0 <= core_bottom + 0.5]
    west_blocked = [(y0, y1) for x0, y0, x1, y1 in macro_boxes if x0 <= core_left + 0.5]
    north_blocked = [(x0, x1) for x0, y0, x1, y1 in macro_boxes if y1 >= core_top - 0.5]

    places = []
    for name, x in settle(spread(north, core_left, core_right), north_blocked, core_left, core_right):
        places.append((name, "north", x, die_height))

    west_low = core_bottom
    west_high = min([y0 for y0, _ in west_blocked] + [core_top])
    wanted = [(name, west_high - (west_high - west_low) * (index + 0.5) / len(west)) for index, name in enumerate(west)]
    for name, y in settle(wanted, west_blocked, core_bottom, core_top):
        places.append((name, "west", 0.0, y))

    strip = (core_right - core_left) / SCAN_CHAINS
    wanted = []
    for chain in range(SCAN_CHAINS):
        centre = core_left + strip * (chain + 0.5)
        wanted += [(f"scan_in[{chain}]", centre - LEAST_PITCH), (f"scan_out[{chain}]", centre + LEAST_PITCH)]
    centre = core_left + SOUTH_CENTRE * (core_right - core_left)
    wanted += [(name, centre + (index - len(south_rest) / 2) * 2 * LEAST_PITCH + strip / 2) for index, name in enumerate(south_rest)]
    for name, x in settle(wanted, south_blocked, core_left, core_right):
        places.append((name, "south", x, 0.0))

    with open(args.output, "w") as output:
        output.write("# generated by flow/pins.py from the synthesized netlist\n")
        output.write("set pin_places {\n")
        for name, side, x, y in places:
            output.write(f"  {{{name}}} {EDGE_LAYERS[side]} {x:.3f} {y:.3f}\n")
        output.write("}\n")
    print(f"pins: {len(north)} north, {len(west)} west, {len(scan) + len(south_rest)} south")


if __name__ == "__main__":
    main()

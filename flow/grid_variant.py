#!/usr/bin/env python3
# ============================================================================
# grid_variant.py : redraw the M7 to M9 supply mesh of a DEF
# ============================================================================
import argparse
import math
import re
import sys

# ============================================================================
# Kit rules used for the mesh (technology LEF)
# ============================================================================
# Wide-metal spacing on M8 and M9 is 1.0 um once both wires are 1.0 um wide
# over 1.8 um of run, and M8 is at most 2.0 um wide.
WIDE_SPACING = 1.0
M8_MAX_WIDTH = 2.0
M7_WIDTHS    = (0.032, 0.16, 0.288, 0.416, 0.544)
M7_SPACING   = 0.48
V8_CUT       = 0.040
V8_PITCH     = 0.114
V8_ENCLOSURE = 0.020
V7_CUT       = 0.032
V7_PITCH     = 0.078
V7_M7_MARGIN = 0.022
V7_M8_END    = 0.011
V6_CUT       = 0.032
V6_PITCH     = 0.078

# ============================================================================
# Bump plan (as in the bump generator)
# ============================================================================
BUMP_PITCH  = 50.0
PAD_SIZE    = 16.0
POINT_STEP  = 4.0
SOURCE_SIZE = 1.6
ROW_OFFSET  = {"VDD": BUMP_PITCH / 2, "VSS": 0.0}
NETS        = ("VDD", "VSS")

SEGMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (?:\( (-?\d+) (-?\d+) \)|(\S+))")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--bumps", required=True, help="bump point file to write")
    parser.add_argument("--m8", nargs=3, type=float, metavar=("WIDTH", "PITCH", "OFFSET"), required=True,
                        help="per supply; VSS sits half a pitch above VDD")
    parser.add_argument("--m9", type=float, required=True, help="width of the straps under the bumps")
    parser.add_argument("--m9-edge", type=float, default=0.0,
                        help="width of a strap of the other supply beyond each outer bump strap")
    parser.add_argument("--m9-extra", nargs=3, action="append", default=[], metavar=("NET", "X", "WIDTH"),
                        help="a further M9 strap without bumps, as add_pdn_stripe -nets draws it")
    parser.add_argument("--m7", nargs=3, type=float, metavar=("WIDTH", "PITCH", "OFFSET"),
                        help="per supply, offset from the first routed strap; default keeps the routed M7 straps")
    parser.add_argument("--bump-columns", nargs=2, type=float, default=(39.16, 14.16), metavar=("VDD", "VSS"),
                        help="x of the first bump column of each supply")
    parser.add_argument("--pad-area", action="store_true",
                        help="model a pad as points over its area on the strap, not five along its axis")
    return parser.parse_args()


def um(value, scale):
    return int(round(value * scale))


def even(value, scale):
    # widths and centres in even database units, so every edge is on grid
    return 2 * int(round(value * scale / 2))


# ============================================================================
# Mesh geometry
# ============================================================================
def m9_straps(args, die, scale):
    width = die[2] / scale
    columns = {}
    for net, first in zip(NETS, args.bump_columns):
        columns[net] = []
        x = first
        while x + args.m9 / 2 <= width:
            columns[net].append(x)
            x += BUMP_PITCH
    straps = {net: [] for net in NETS}
    for net in NETS:
        for x in columns[net]:
            straps[net].append([x - args.m9 / 2, x + args.m9 / 2, x])
    if args.m9_edge > 0:
        # the supply whose outer bump strap stands further in gets an edge strap
        for side in ("west", "east"):
            outer = {net: (min if side == "west" else max)(columns[net]) for net in NETS}
            inner = max(NETS, key=lambda net: outer[net] if side == "west" else -outer[net])
            other = [net for net in NETS if net != inner][0]
            if side == "west":
                strap = [straps[other][0][0] - WIDE_SPACING - args.m9_edge, straps[other][0][0] - WIDE_SPACING, None]
                if strap[0] < 0.5:
                    shift = 0.5 - strap[0]
                    straps[other][0][0] += shift
                    strap = [0.5, 0.5 + args.m9_edge, None]
                straps[inner].insert(0, strap)
            else:
                strap = [straps[other][-1][1] + WIDE_SPACING, straps[other][-1][1] + WIDE_SPACING + args.m9_edge, None]
                if strap[1] > width - 0.5:
                    shift = strap[1] - (width - 0.5)
                    straps[other][-1][1] -= shift
                    strap = [width - 0.5 - args.m9_edge, width - 0.5, None]
                straps[inner].append(strap)
    for net, centre, strap_width in args.m9_extra:
        if net not in NETS:
            sys.exit(f"grid_variant: unknown supply {net}")
        centre, strap_width = float(centre), float(strap_width)
        straps[net].append([centre - strap_width / 2, centre + strap_width / 2, None])
        straps[net].sort(key=lambda strap: strap[0])
    for net in NETS:
        for low, high, column in straps[net]:
            if column is not None and not low < column < high:
                sys.exit(f"grid_variant: the {net} bump column at {column} is off its strap")
    return straps


def m8_straps(args, y_low, y_high):
    width, pitch, offset = args.m8
    if width > M8_MAX_WIDTH:
        sys.exit(f"grid_variant: M8 width {width} is over the kit's maximum of {M8_MAX_WIDTH}")
    straps = {net: [] for net in NETS}
    for net, shift in zip(NETS, (0.0, pitch / 2)):
        y = (offset + shift) % pitch
        while y + width / 2 <= y_high:
            if y - width / 2 >= y_low:
                straps[net].append(y)
            y += pitch
    return straps


def check_spacing(intervals, layer):
    # every strap of either supply against its neighbour, same supply included
    ordered = sorted(intervals)
    for (low_a, high_a, net_a), (low_b, high_b, net_b) in zip(ordered, ordered[1:]):
        if low_b - high_a < WIDE_SPACING - 1e-9:
            sys.exit(f"grid_variant: {layer} {net_a} at {low_a:.3f}-{high_a:.3f} and {net_b} at "
                     f"{low_b:.3f}-{high_b:.3f} are {low_b - high_a:.3f} um apart, under {WIDE_SPACING}")


# ============================================================================
# Via arrays
# ============================================================================
def array_count(span, cut, pitch, margin):
    return max(0, int(math.floor((span - cut - 2 * margin) / pitch + 1e-9)) + 1)


class Vias:
    def __init__(self, scale):
        self.scale = scale
        self.defs = {}

    def v8(self, width_x, width_y):
        columns = array_count(width_x, V8_CUT, V8_PITCH, V8_ENCLOSURE)
        rows = array_count(width_y, V8_CUT, V8_PITCH, V8_ENCLOSURE)
        s = self.scale
        extent_x = (columns - 1) * V8_PITCH + V8_CUT
        extent_y = (rows - 1) * V8_PITCH + V8_CUT
        enclosure_x = um((width_x - extent_x) / 2, s)
        enclosure_y = um((width_y - extent_y) / 2, s)
        name = f"grid8_9_{um(width_x, s)}_{um(width_y, s)}_{rows}_{columns}"
        self.defs[name] = (f"    - {name} + VIARULE M9_M8 + CUTSIZE {um(V8_CUT, s)} {um(V8_CUT, s)}  + LAYERS M8 V8 M9 "
                           f" + CUTSPACING {um(V8_PITCH - V8_CUT, s)} {um(V8_PITCH - V8_CUT, s)} "
                           f" + ENCLOSURE {enclosure_x} {enclosure_y} {enclosure_x} {enclosure_y}  + ROWCOL {rows} {columns}  ;")
        return name, rows * columns

    def v7(self, width_x, width_y):
        columns = array_count(width_x, V7_CUT, V7_PITCH, V7_M7_MARGIN - 0.0005)
        rows = array_count(width_y, V7_CUT, V7_PITCH, 0.0)
        s = self.scale
        extent_x = (columns - 1) * V7_PITCH + V7_CUT
        extent_y = (rows - 1) * V7_PITCH + V7_CUT
        bottom_x = um((width_x - extent_x) / 2, s)
        top_y = um((width_y - extent_y) / 2, s)
        name = f"grid7_8_{um(width_x, s)}_{um(width_y, s)}_{rows}_{columns}"
        self.defs[name] = (f"    - {name} + VIARULE M8_M7 + CUTSIZE {um(V7_CUT, s)} {um(V7_CUT, s)}  + LAYERS M7 V7 M8 "
                           f" + CUTSPACING {um(V7_PITCH - V7_CUT, s)} {um(V7_PITCH - V7_CUT, s)} "
                           f" + ENCLOSURE {bottom_x} 0 {um(V7_M8_END, s)} {top_y}  + ROWCOL {rows} {columns}  ;")
        return name, rows * columns

    def v6(self, width_x, width_y):
        # M6 horizontal below M7 vertical, as the grid script's M6 to M7 arrays
        columns = array_count(width_x, V6_CUT, V6_PITCH, 0.011)
        rows = array_count(width_y, V6_CUT, V6_PITCH, 0.011)
        s = self.scale
        extent_x = (columns - 1) * V6_PITCH + V6_CUT
        extent_y = (rows - 1) * V6_PITCH + V6_CUT
        enclosure_x = um((width_x - extent_x) / 2, s)
        enclosure_y = um((width_y - extent_y) / 2, s)
        name = f"grid6_7_{um(width_x, s)}_{um(width_y, s)}_{rows}_{columns}"
        self.defs[name] = (f"    - {name} + VIARULE M7_M6 + CUTSIZE {um(V6_CUT, s)} {um(V6_CUT, s)}  + LAYERS M6 V6 M7 "
                           f" + CUTSPACING {um(V6_PITCH - V6_CUT, s)} {um(V6_PITCH - V6_CUT, s)} "
                           f" + ENCLOSURE {enclosure_x} {enclosure_y} {enclosure_x} {enclosure_y}  + ROWCOL {rows} {columns}  ;")
        return name, rows * columns


# ============================================================================
# Bump points
# ============================================================================
def bump_rows(die_height, offset):
    centre = die_height / 2 + offset
    row = centre - BUMP_PITCH * int(centre // BUMP_PITCH)
    rows = []
    while row < die_height:
        rows.append(row)
        row += BUMP_PITCH
    return rows


def bump_points(args, straps, die_height, y_low, y_high):
    lines = []
    counts = {}
    for net in NETS:
        points = []
        bumps = 0
        for low, high, column in straps[net]:
            if column is None:
                continue
            if args.pad_area:
                left = max(low + SOURCE_SIZE / 2, column - PAD_SIZE / 2)
                right = min(high - SOURCE_SIZE / 2, column + PAD_SIZE / 2)
                steps = max(1, math.ceil((right - left) / POINT_STEP))
                xs = [left + step * (right - left) / steps for step in range(steps + 1)] if right > left else [column]
            else:
                xs = [column]
            for row in bump_rows(die_height, ROW_OFFSET[net]):
                ys = [row - PAD_SIZE / 2 + step * POINT_STEP for step in range(int(PAD_SIZE / POINT_STEP) + 1)]
                ys = [y for y in ys if y_low <= y <= y_high]
                if ys:
                    bumps += 1
                    points += [(x, y) for x in xs for y in ys]
        counts[net] = (bumps, len(points))
        rows = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{rows}]")
    return lines, counts


# ============================================================================
# DEF rewrite
# ============================================================================
def main():
    args = parse_args()
    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text).groups()]
    start = text.index("\nSPECIALNETS ")
    end = text.index("\nEND SPECIALNETS", start)
    section = text[start:end].split("\n")

    # keep every segment below the redrawn layers
    redraw_m7 = args.m7 is not None
    dropped_layers = {"M8", "M9"} | ({"M7"} if redraw_m7 else set())
    dropped_vias = ("via7_8", "via8_9") + (("via6_7",) if redraw_m7 else ())
    nets = {}
    order = []
    current = None
    for line in section[2:]:
        head = re.match(r"^\s*- (\S+) (.*)$", line)
        if head:
            current = head.group(1)
            order.append(current)
            nets[current] = {"head": line.rstrip(" ;"), "segments": [], "m7": [], "m6": [], "m9": []}
            if line.rstrip().endswith(";"):
                current = None
            continue
        if current is None or not line.strip():
            continue
        closing = line.rstrip().endswith(";")
        body = line.rstrip().rstrip(";").rstrip()
        segment = SEGMENT.match(body)
        if not segment:
            if body.strip().startswith("+") and "ROUTED" not in body:
                nets[current]["head"] += "\n" + body
            else:
                sys.exit(f"grid_variant: unparsed special wire line: {line.strip()}")
        else:
            layer, width, shape, x1, y1, x2, y2, via = segment.groups()
            keep = True
            if via is None:
                if layer == "M7" and shape == "STRIPE":
                    nets[current]["m7"].append((int(x1), int(y1), int(y2), int(width)))
                if layer == "M9":
                    nets[current]["m9"] += [int(y1), int(y2)]
                if layer == "M6" and shape == "STRIPE":
                    nets[current]["m6"].append((int(x1), int(x2), int(y1), int(width)))
                keep = layer not in dropped_layers
            else:
                keep = not via.startswith(dropped_vias)
            if keep:
                nets[current]["segments"].append(f"{layer} {width} + SHAPE {shape} " + body.split(" + SHAPE " + shape + " ", 1)[1])
        if closing:
            current = None
    if set(order) != set(NETS):
        sys.exit(f"grid_variant: expected special nets {NETS}, found {order}")

    # M7 straps: routed ones or a new set over the same extent
    m7 = {net: nets[net]["m7"] for net in NETS}
    if not all(m7.values()):
        sys.exit("grid_variant: no M7 straps in the DEF")
    y_low = min(low for net in NETS for _, low, _, _ in m7[net]) / scale
    y_high = max(high for net in NETS for _, _, high, _ in m7[net]) / scale
    x_low = min(x for net in NETS for x, _, _, _ in m7[net]) / scale
    x_high = max(x for net in NETS for x, _, _, _ in m7[net]) / scale
    new_wires = {net: [] for net in NETS}
    vias = Vias(scale)
    cuts = {"V6": 0, "V7": 0, "V8": 0}
    if redraw_m7:
        width, pitch, offset = args.m7
        if not any(abs(width - allowed) < 1e-6 for allowed in M7_WIDTHS):
            sys.exit(f"grid_variant: M7 width {width} is not in the kit's width table {M7_WIDTHS}")
        old = m7
        m7 = {net: [] for net in NETS}
        # VSS first and VDD one width and spacing further, as the grid script draws them
        for net, shift in (("VSS", 0.0), ("VDD", width + M7_SPACING)):
            x = x_low - old["VSS"][0][3] / scale / 2 + offset + width / 2 + shift
            while x <= x_high + 1e-6:
                m7[net].append((even(x, scale), um(y_low, scale), um(y_high, scale), even(width, scale)))
                x += pitch
        m7_intervals = [((x - w / 2) / scale, (x + w / 2) / scale, net) for net in NETS for x, _, _, w in m7[net]]
        ordered = sorted(m7_intervals)
        for (low_a, high_a, _), (low_b, _, _) in zip(ordered, ordered[1:]):
            if low_b - high_a < 0.072 - 1e-9:
                sys.exit(f"grid_variant: M7 straps {low_b - high_a:.3f} um apart, under 0.072")
        for net in NETS:
            for x, low, high, w in m7[net]:
                new_wires[net].append(f"M7 {w} + SHAPE STRIPE ( {x} {low} ) ( {x} {high} )")
            # M6 to M7 arrays where a strap of the net crosses an M6 strap of the net
            for x, low, high, w in m7[net]:
                for x1, x2, y, w6 in nets[net]["m6"]:
                    if min(x1, x2) - w / 2 <= x - w / 2 and x + w / 2 <= max(x1, x2) + w / 2 and low <= y <= high:
                        if min(x1, x2) <= x - w / 2 and x + w / 2 <= max(x1, x2):
                            name, count = vias.v6(w / scale, w6 / scale)
                            new_wires[net].append(f"M6 0 + SHAPE STRIPE ( {x} {y} ) {name}")
                            cuts["V6"] += count

    # M8 and M9 straps, M9 over the extent of the routed one
    die_width = die[2] / scale
    m9_ends = [y for net in NETS for y in nets[net]["m9"]]
    m9_low = min(m9_ends) / scale if m9_ends else y_low - 0.8
    m9_high = max(m9_ends) / scale if m9_ends else y_high + 0.8
    width8 = args.m8[0]
    m8 = m8_straps(args, y_low, y_high)
    m9 = m9_straps(args, die, scale)
    check_spacing([(y - width8 / 2, y + width8 / 2, net) for net in NETS for y in m8[net]], "M8")
    check_spacing([(low, high, net) for net in NETS for low, high, _ in m9[net]], "M9")
    m8_left = min(x_low - 0.272, min(low for net in NETS for low, _, _ in m9[net]))
    m8_right = max(x_high + 0.272, max(high for net in NETS for _, high, _ in m9[net]))
    m9_area = 0.0
    m8_area = 0.0
    for net in NETS:
        for y in m8[net]:
            new_wires[net].append(f"M8 {even(width8, scale)} + SHAPE STRIPE ( {um(m8_left, scale)} {even(y, scale)} ) "
                                  f"( {um(m8_right, scale)} {even(y, scale)} )")
            m8_area += width8 * (m8_right - m8_left)
        for low, high, _ in m9[net]:
            centre = even((low + high) / 2, scale)
            strap_width = even(high - low, scale)
            new_wires[net].append(f"M9 {strap_width} + SHAPE STRIPE ( {centre} {um(m9_low, scale)} ) "
                                  f"( {centre} {um(m9_high, scale)} )")
            m9_area += (strap_width / scale) * (m9_high - m9_low)
            for y in m8[net]:
                name, count = vias.v8(strap_width / scale, even(width8, scale) / scale)
                new_wires[net].append(f"M8 0 + SHAPE STRIPE ( {centre} {even(y, scale)} ) {name}")
                cuts["V8"] += count
        for x, low, high, w in m7[net]:
            for y in m8[net]:
                if low / scale + width8 / 2 <= y <= high / scale - width8 / 2:
                    name, count = vias.v7(w / scale, even(width8, scale) / scale)
                    new_wires[net].append(f"M7 0 + SHAPE STRIPE ( {x} {even(y, scale)} ) {name}")
                    cuts["V7"] += count

    # write
    out = section[:2]
    for net in order:
        out.append(nets[net]["head"])
        segments = new_wires[net] + nets[net]["segments"]
        for index, segment in enumerate(segments):
            prefix = "      + ROUTED " if index == 0 else "      NEW "
            out.append(prefix + segment + (" ;" if index == len(segments) - 1 else ""))
    text = text[:start] + "\n".join(out) + text[end:]

    # supply pins follow the new M9 straps
    for net in NETS:
        pin = re.search(rf"^    - {net} \+ NET {net} \+ SPECIAL .*?;\n", text, re.M | re.S)
        if not pin:
            sys.exit(f"grid_variant: no {net} pin in the DEF")
        head = pin.group(0).split("\n")[0]
        ports = [f"        + LAYER M9 ( {even(low, scale)} {um(m9_low, scale)} ) ( {even(high, scale)} {um(m9_high, scale)} )"
                 for low, high, _ in m9[net]]
        text = text[:pin.start()] + "\n".join([head, "      + PORT", *ports, "        + FIXED ( 0 0 ) N ;"]) + "\n" + text[pin.end():]

    vias_head = re.search(r"^VIAS (\d+) ;\n", text, re.M)
    vias_end = text.index("\nEND VIAS", vias_head.start())
    count = int(vias_head.group(1)) + len(vias.defs)
    text = (text[:vias_head.start()] + f"VIAS {count} ;\n" + text[vias_head.end():vias_end] + "\n"
            + "\n".join(vias.defs.values()) + text[vias_end:])
    with open(args.output, "w") as output:
        output.write(text)

    die_height = die[3] / scale
    lines, counts = bump_points(args, m9, die_height, m9_low, m9_high)
    with open(args.bumps, "w") as bumps:
        bumps.write("\n".join(["# Bump points of a grid variant, written by flow/grid_variant.py.", "[power]", *lines, ""]))
    die_area = die_width * die_height
    print(f"grid: M8 {len(m8['VDD'])}+{len(m8['VSS'])} straps, density {100 * m8_area / die_area:.1f} %; "
          f"M9 {len(m9['VDD'])}+{len(m9['VSS'])} straps, density {100 * m9_area / die_area:.1f} %; "
          f"cuts V7 {cuts['V7']} V8 {cuts['V8']}" + (f" V6 {cuts['V6']}" if redraw_m7 else "") + "; "
          + ", ".join(f"{net} {bumps} bumps as {points} points" for net, (bumps, points) in counts.items()))


if __name__ == "__main__":
    main()

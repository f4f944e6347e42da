#!/usr/bin/env python3
# ============================================================================
# scan_wire.py : routed wire share of the scan chains
# ============================================================================
import argparse
import re
import sys

REPEATER = re.compile(r"^(BUF|HB|INV)")
OUTPUTS  = {"Y", "Q", "QN", "CON", "SN"}
POINT    = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit(f"scan_wire: {message}")


def statements(lines, start, end_keyword):
    # DEF statements run from "-" to ";" over several lines.
    text = []
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith(end_keyword):
            if text:
                fail(f"statement cut off before line {number + 1}")
            return
        text.append(line)
        if line.endswith(";"):
            yield number + 1, " ".join(text)
            text = []
    fail(f"no {end_keyword} in the DEF")


def wire_pieces(number, routing):
    # Each routed piece is a layer, maybe a taper or mask, and then points,
    # a via or a patch: only the span from point to point is wire.
    segments = []
    vias = []
    for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", routing)[1:]:
        piece = re.sub(r"\b(TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+)\b", "", piece).strip()
        piece = re.sub(r"RECT \( [-\d ]+ \)", "", piece).rstrip(";").strip()
        words = piece.split()
        if not words or not re.match(r"^M\d+$", words[0]):
            fail(f"line {number}: no layer in '{piece[:60]}'")
        layer = int(words[0][1:])
        rest = piece[len(words[0]):]
        points = POINT.findall(rest)
        leftover = POINT.sub("", rest).strip()
        if leftover and not re.match(r"^VIA\d\d$", leftover):
            fail(f"line {number}: unparsed '{leftover[:60]}'")
        x, y = None, None
        for index, (px, py) in enumerate(points):
            new_x = x if px == "*" else int(px)
            new_y = y if py == "*" else int(py)
            if index and (new_x, new_y) != (x, y):
                segments.append((layer, x, y, new_x, new_y))
            x, y = new_x, new_y
        if leftover:
            vias.append((int(leftover[3]), int(leftover[4]), x, y))
    return segments, vias


def functional_length(segments, vias, terminals, driver):
    # Wire on the routed paths from the driver to the functional sinks; what
    # is left of the net serves the scan input alone.
    nodes = {(layer, x, y) for layer, x, y, _, _ in segments}
    nodes |= {(layer, x2, y2) for layer, _, _, x2, y2 in segments}
    for low, high, x, y in vias:
        nodes |= {(low, x, y), (high, x, y)}
    edges = {}

    def join(first, second, length):
        edges.setdefault(first, []).append((second, length))
        edges.setdefault(second, []).append((first, length))

    # nodes by layer and column, and by layer and row, for the segments
    columns = {}
    rows = {}
    for node in nodes:
        columns.setdefault((node[0], node[1]), []).append(node)
        rows.setdefault((node[0], node[2]), []).append(node)

    for layer, x1, y1, x2, y2 in segments:
        if x1 == x2:
            line = columns[(layer, x1)]
        elif y1 == y2:
            line = rows[(layer, y1)]
        else:
            fail(f"a wire on layer {layer} is neither vertical nor horizontal")
        inner = sorted(node for node in line
                       if min(x1, x2) <= node[1] <= max(x1, x2) and min(y1, y2) <= node[2] <= max(y1, y2))
        for first, second in zip(inner, inner[1:]):
            join(first, second, abs(second[1] - first[1]) + abs(second[2] - first[2]))
    for low, high, x, y in vias:
        join((low, x, y), (high, x, y), 0)

    parent = {driver: (None, 0)}
    queue = [driver]
    for node in queue:
        for neighbour, length in edges.get(node, []):
            if neighbour not in parent:
                parent[neighbour] = (node, length)
                queue.append(neighbour)
    used = set()
    length = 0
    for terminal in terminals:
        if terminal not in parent:
            return None
        node = terminal
        while parent[node][0] is not None and node not in used:
            used.add(node)
            length += parent[node][1]
            node = parent[node][0]
    return length


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=5.0, help="largest scan share, percent")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    lines = open(args.def_file).read().splitlines()
    units = None
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words and words[0] in ("COMPONENTS", "NETS"):
            sections[words[0]] = number + 1
    if units is None or set(sections) != {"COMPONENTS", "NETS"}:
        fail("no units, components or nets in the DEF")

    # ========================================================================
    # Cells and connections
    # ========================================================================
    masters = {}
    boxes = {}
    place = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
    for number, text in statements(lines, sections["COMPONENTS"], "END COMPONENTS"):
        words = text.split()
        if words[0] != "-" or words[2] not in sizes:
            fail(f"line {number}: not a component of a known master")
        masters[words[1]] = words[2]
        match = place.search(text)
        if match:
            x, y = int(match.group(1)), int(match.group(2))
            width, height = (round(size * units) for size in sizes[words[2]])
            if match.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[words[1]] = (x, y, x + width, y + height)

    nets = {}
    pin_nets = {}
    total = 0
    for number, text in statements(lines, sections["NETS"], "END NETS"):
        words = text.split()
        if words[0] != "-":
            fail(f"line {number}: not a net")
        head, _, routing = text.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        segments, vias = wire_pieces(number, "+ ROUTED" + routing) if routing else ([], [])
        length = sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in segments)
        total += length
        nets[words[1]] = (pins, length, segments, vias)
        for instance, pin in pins:
            pin_nets[(instance, pin)] = words[1]

    def driver_of(net):
        for instance, pin in nets[net][0]:
            if instance != "PIN" and pin in OUTPUTS:
                return instance, pin
        return None

    # ========================================================================
    # Chain links
    # ========================================================================
    # A link starts at a scan input and runs back through the repeaters that
    # hold repair put on it, up to the flop, lockup latch or port that drives it.
    # Flops with an asynchronous clear take their scan input on B1 of the
    # multiplexer in front of them.
    pure = {}

    def scan_sink(instance, pin):
        master = masters.get(instance, "")
        if master.startswith("SDF"):
            return pin == "SI"
        if re.match(r"^scan_(lockup|out_buffer)_", instance):
            return pin in ("D", "A")
        if instance.endswith(".scan_mux"):
            return pin == "B1"
        if REPEATER.match(master) and pin == "A":
            output = next((pin_nets[(instance, name)] for name in OUTPUTS if (instance, name) in pin_nets), None)
            if output is None:
                return False
            if output not in pure:
                pure[output] = False
                pure[output] = all(scan_sink(*sink) for sink in nets[output][0] if sink != driver_of(output))
            return pure[output]
        return False

    scan_nets = set()
    pending = [net for (instance, pin), net in pin_nets.items()
               if (masters.get(instance, "").startswith("SDF") and pin == "SI")
               or (re.match(r"^scan_(lockup|out_buffer)_", instance) and pin in ("D", "A"))
               or (instance.endswith(".scan_mux") and pin == "B1")]
    while pending:
        net = pending.pop()
        if net in scan_nets:
            continue
        scan_nets.add(net)
        driver = driver_of(net)
        if driver and REPEATER.match(masters[driver[0]]):
            upstream = pin_nets.get((driver[0], "A"))
            if upstream is None:
                fail(f"repeater {driver[0]} has no input net")
            pending.append(upstream)
    if not scan_nets:
        fail("no scan inputs found")

    # ========================================================================
    # Scan wire
    # ========================================================================
    # On a net that the chain shares with logic, only the branches that lead
    # to scan inputs alone are scan wire.
    def access(instance, net):
        box = boxes.get(instance)
        if box is None:
            return None
        inside = [node for node in
                  [(layer, x, y) for layer, x, y, _, _ in nets[net][2]]
                  + [(layer, x, y) for layer, _, _, x, y in nets[net][2]]
                  + [(low, x, y) for low, _, x, y in nets[net][3]]
                  if box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]]
        return min(inside) if inside else None

    scan = 0
    whole = 0
    shared = 0
    for net in scan_nets:
        pins, length, segments, vias = nets[net]
        driver = driver_of(net)
        sinks = [sink for sink in pins if sink != driver]
        logic = [sink for sink in sinks if not scan_sink(*sink)]
        if not logic:
            scan += length
            continue
        shared += 1
        start = access(driver[0], net) if driver else None
        terminals = [access(instance, net) for instance, _ in logic]
        kept = None
        if start is not None and None not in terminals:
            kept = functional_length(segments, vias, terminals, start)
        if kept is None:
            whole += 1
            kept = 0
        scan += length - kept

    if total <= 0:
        fail("the DEF holds no routed wire")
    share = 100.0 * scan / total
    repeaters = sum(1 for net in scan_nets if driver_of(net) and REPEATER.match(masters[driver_of(net)[0]]))
    print(f"scan chain nets      {len(scan_nets):>10,}  ({shared:,} shared with logic, {whole:,} of them counted whole)")
    print(f"repeaters on links   {repeaters:>10,}  (hold cells and buffers that drive a scan link)")
    print(f"scan chain wire      {scan / units:>12,.0f} um")
    print(f"all signal wire      {total / units:>12,.0f} um")
    print(f"scan share           {share:>12.2f} %  (limit {args.limit:.2f} %)")
    if share > args.limit:
        fail(f"scan wire is {share:.2f}% of the routed signal wire, over {args.limit:.2f}%")


if __name__ == "__main__":
    main()

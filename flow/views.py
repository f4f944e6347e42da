#!/usr/bin/env python3
# ============================================================================
# views.py : chain description and check of the hand-off views
# ============================================================================
import argparse
import collections
import re
import sys

DESIGN          = "sjc"
OBSTRUCTED      = [f"M{level}" for level in range(1, 10)]
SUPPLY_PINS     = {"VDD": "POWER", "VSS": "GROUND"}
LEF_DIRECTIONS  = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
TREE_ARCS       = ("min_clock_tree_path", "max_clock_tree_path")
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge") + TREE_ARCS
PERIOD_CHECKS   = ("min_pulse_width", "minimum_period")


class ViewError(Exception):
    pass


def base_name(port):
    return port.split("[")[0]


# ============================================================================
# Netlist
# ============================================================================
def netlist_ports(path):
    text = ""
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"\s*(wire|assign)\b", line):
                break
            text += line
    header = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ViewError(f"{path}: no module {DESIGN} header")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                text, re.M):
        if not msb:
            ports[name] = direction
            continue
        step = -1 if int(msb) > int(lsb) else 1
        for bit in range(int(msb), int(lsb) + step, step):
            ports[f"{name}[{bit}]"] = direction
    declared = {base_name(port) for port in ports}
    missing = [name.strip() for name in header.group(1).split(",") if name.strip() not in declared]
    if missing or not ports:
        raise ViewError(f"{path}: ports without a declaration: {' '.join(missing) or 'all'}")
    return ports


def netlist_instances(path):
    pattern = re.compile(r"^\s*[A-Za-z]\w*\s+(?:\\(\S+)|([^\s(]+))\s*\(")
    instances = set()
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and not line.lstrip().startswith("module"):
                instances.add(found.group(1) or found.group(2))
    return instances


# ============================================================================
# LEF abstract
# ============================================================================
def read_lef(path):
    macro = None
    state = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ViewError(f"{path}:{number}: a second MACRO {words[1]}")
                macro = {"name": words[1], "pins": {}, "uses": {}, "obstructed": set()}
                state = "macro"
            elif state == "macro" and keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif state == "macro" and keyword == "PIN":
                pin = words[1]
                state = "pin"
            elif state == "pin" and keyword == "DIRECTION":
                macro["pins"][pin] = LEF_DIRECTIONS[words[1]]
            elif state == "pin" and keyword == "USE":
                macro["uses"][pin] = words[1]
            elif state == "pin" and words == ["END", pin]:
                if pin not in macro["pins"]:
                    raise ViewError(f"{path}:{number}: pin {pin} has no DIRECTION")
                state = "macro"
            elif state == "macro" and keyword == "OBS":
                state = "obs"
            elif state == "obs" and keyword == "LAYER":
                macro["obstructed"].add(words[1])
            elif state == "obs" and words == ["END"]:
                state = "macro"
            elif state == "macro" and words == ["END", macro["name"]]:
                state = "done"
    if macro is None or state != "done" or "size" not in macro:
        raise ViewError(f"{path}: no complete MACRO with a SIZE")
    return macro


# ============================================================================
# Liberty
# ============================================================================
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def attribute(self, name, default=None):
        return self.attributes.get(name, [default])[0]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    stream = []
    position = 0
    for found in TOKEN.finditer(text):
        if found.start() != position:
            break
        position = found.end()
        token = found.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            stream.append(token)
    if position != len(text):
        raise ViewError(f"{path}: cannot read from character {position}")
    return stream


def read_liberty(path):
    stream = tokens(open(path).read(), path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ViewError(f"{path}: ends inside a group")
        token = stream[index]
        if expected is not None and token != expected:
            raise ViewError(f"{path}: '{expected}' expected at token {index}, '{token}' found")
        index += 1
        return token

    def peek():
        return stream[index] if index < len(stream) else None

    def statement(parent):
        name = take()
        if peek() == ":":
            take(":")
            value = []
            while peek() != ";":
                value.append(take())
            take(";")
            parent.attributes.setdefault(name, []).append(" ".join(value).strip('"'))
            return
        take("(")
        arguments = []
        while peek() != ")":
            token = take()
            if token != ",":
                arguments.append(token.strip('"'))
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, arguments)
            while peek() != "}":
                statement(group)
            take("}")
            parent.children.append(group)
        else:
            if peek() == ";":
                take(";")
            parent.attributes.setdefault(name, []).append(arguments)

    root = Group("file", [])
    while index < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    cells = [cell for cell in libraries[0].find("cell") if cell.arguments == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {DESIGN}")
    pins = {pin.arguments[0]: pin for pin in cells[0].find("pin")}
    for bus in cells[0].find("bus"):
        if not bus.find("pin"):
            raise ViewError(f"{path}: bus {bus.arguments[0]} lists no pins")
        pins.update({pin.arguments[0]: pin for pin in bus.find("pin")})
    supplies = {group.arguments[0] for group in cells[0].find("pg_pin")}
    arcs = [(name, timing.attribute("related_pin"), timing.attribute("timing_type", "combinational"), timing)
            for name, pin in pins.items() for timing in pin.find("timing")]
    return {"pins": pins, "supplies": supplies, "arcs": arcs}


def worst_value(timing):
    values = [float(value) for table in timing.children if table.kind in ("cell_rise", "cell_fall")
              for row in table.attributes.get("values", []) for text in row for value in text.split(",")]
    return max(values) if values else None


# Arcs that share pins and type (early and late, rise and fall of a clock)
# are matched by their order in the file.
def clock_to_output(arcs):
    seen = collections.Counter()
    table = {}
    for pin, related, kind, timing in arcs:
        if kind in CLOCK_TO_OUTPUT:
            seen[pin, related, kind] += 1
            table[pin, related, kind, seen[pin, related, kind]] = worst_value(timing)
    return table


# ============================================================================
# Constraints, GDS and chain table
# ============================================================================
def sdc_ports(path, command):
    found = set()
    for line in open(path).read().replace("\\\n", " ").splitlines():
        if re.match(rf"\s*{command}\b", line):
            for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]", line.split("#")[0]):
                found.update(group.strip("{}").split())
    return found


def gds_outline(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{path}: {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "name", "scan_in", "lockup"]:
            raise ViewError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("0", "1"):
                raise ViewError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chain, position = int(fields[0]), int(fields[1])
            if position != len(chains[chain]):
                raise ViewError(f"{path}:{number}: chain {chain} position {position} out of order")
            chains[chain].append((fields[2].replace("\\", ""), fields[4] == "1"))
    if not chains or sorted(chains) != list(range(len(chains))):
        raise ViewError(f"{path}: chains are not numbered from 0 without gaps")
    return chains


# ============================================================================
# Chain description
# ============================================================================
CLOCK_PORTS  = ("clk", "aclk", "tck")
OUTPUT_PINS  = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SCAN_FLOP    = re.compile(r"^SDF[HL]x")
RESET_FLOP   = re.compile(r"^DFFASRHQNx")
LOCKUP       = re.compile(r"^DLLx")
BUFFER       = re.compile(r"^(BUF|HB)")
INVERTER     = re.compile(r"^(INV|CKINV)")
CLOCK_GATE   = re.compile(r"^ICGx")


def function(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def netlist_connections(path):
    source = open(path).read()
    start = source.index("module ")
    body = source[source.index(";", start) + 1:source.rindex("endmodule")]
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", re.S)
    instances = {}
    for text in body.split(";"):
        found = statement.match(text)
        if found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
            pins = {pin: [net.strip() for net in nets.strip("{} \n").split(",") if net.strip()]
                    for pin, nets in connection.findall(found.group(3))}
            instances[found.group(2).lstrip("\\")] = (function(found.group(1)), pins)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (kind, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return instances, drivers, loads


# The clock port and active edge of a flop or latch, traced back through
# the tree's buffers, inverters and clock gates.
def clock_of(name, instances, drivers):
    kind, pins = instances[name]
    net = pins["CLK"][0]
    inverted = kind.startswith(("DFFL", "SDFL"))
    while net not in CLOCK_PORTS:
        if net not in drivers:
            return "?", ""
        driver, _ = drivers[net]
        kind, pins = instances[driver]
        if INVERTER.match(kind):
            inverted = not inverted
        elif not (BUFFER.match(kind) or CLOCK_GATE.match(kind)):
            return "?", ""
        net = (pins.get("A") or pins.get("CLK"))[0]
    return net, "fall" if inverted else "rise"


# Parity of every link from scan_in through the flops to scan_out: each
# flop's QN inverts, and so does every inverter on the way.
def chain_parity(chain, links, instances, loads):
    inverted = 0
    net = f"scan_in[{chain}]"
    targets = [flop for flop, _ in links] + [f"scan_out[{chain}]"]
    for target in targets:
        pending = [(net, 0)]
        seen = set()
        parity = None
        while pending and parity is None:
            current, flips = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == target:
                parity = flips
                break
            for name, pin in loads.get(current, []):
                kind, pins = instances[name]
                if name == target and (SCAN_FLOP.match(kind) and pin == "SI" or RESET_FLOP.match(kind) and pin == "D"):
                    parity = flips
                    break
                if pin == "A" and BUFFER.match(kind):
                    pending.append((pins["Y"][0], flips))
                elif pin == "A" and INVERTER.match(kind):
                    pending.append((pins["Y"][0], flips ^ 1))
                elif pin == "D" and LOCKUP.match(kind):
                    pending.append((pins["Q"][0], flips))
                elif pin == "B1" and name.endswith(".scan_mux"):
                    pending.append((pins["Y"][0], flips))
        if parity is None:
            raise ViewError(f"chain {chain}: no scan path from {net} to {target}")
        inverted ^= parity
        if target in instances:
            inverted ^= 1
            net = instances[target][1]["QN"][0]
    return inverted


def describe(arguments):
    chains = read_chains(arguments.chains)
    instances, drivers, loads = netlist_connections(arguments.netlist)
    missing = [flop for links in chains.values() for flop, _ in links if flop not in instances]
    if missing:
        raise ViewError(f"{len(missing)} flip-flops of the chain table are not in the netlist, first {missing[0]}")
    flops = sum(len(links) for links in chains.values())
    lockups = sum(lockup for links in chains.values() for _, lockup in links)
    lengths = [len(links) for links in chains.values()]
    clocks = {flop: clock_of(flop, instances, drivers) for links in chains.values() for flop, _ in links}

    lines = [
        f"Scan chains of {DESIGN}",
        "",
        f"Written by flow/views.py from the chain table of the clock-tree stage (chains.tsv) and the routed netlist.",
        f"{len(chains)} chains hold {flops} flip-flops ({min(lengths)} to {max(lengths)} a chain) and {lockups} "
        "lockup latches.",
        "",
        "Shift",
        "  test_mode = 1 and scan_en = 1. clk, aclk and tck carry one tester clock of at most 200 MHz (5 ns),",
        "  in phase. test_mode holds the asynchronous resets inactive and every clock gate open. Each rising",
        "  edge moves chain i one place from scan_in[i] towards scan_out[i], so a chain of N flip-flops is",
        "  loaded in N cycles while the previous contents leave at scan_out[i]. A lockup latch (open while its",
        "  clock is low) holds the bit between two clock trees for half a cycle.",
        "Capture",
        "  test_mode = 1 and scan_en = 0. The clocks give the capture pulses at their functional periods",
        "  (clk 0.714 ns, aclk 1.428 ns with rising edges on rising edges of clk, tck 20 ns), and scan_en is",
        "  raised again to unload. The memories are not scanned.",
        "Inversion",
        "  Every flip-flop passes its QN to the next scan input, so the bit seen at scan_out[i] is the",
        "  complement of the bit shifted in when the chain's inversion below is 1.",
        "",
        f"{'chain':>5}  {'scan in':<12}  {'scan out':<12}  {'length':>6}  {'lockups':>7}  {'inversion':>9}  clocks",
    ]
    for chain, links in sorted(chains.items()):
        domains = sorted({f"{port} {edge}" for port, edge in (clocks[flop] for flop, _ in links)})
        lines.append(f"{chain:>5}  {f'scan_in[{chain}]':<12}  {f'scan_out[{chain}]':<12}  {len(links):>6}  "
                     f"{sum(lockup for _, lockup in links):>7}  {chain_parity(chain, links, instances, loads):>9}  "
                     f"{', '.join(domains)}")

    lines += ["", "Lockup latches", f"{'latch':<24}  {'chain':>5}  {'position':>8}  {'open while':<10}  between"]
    for chain, links in sorted(chains.items()):
        for position, (flop, lockup) in enumerate(links):
            if lockup:
                latch = f"scan_lockup_{chain}_{position}"
                if latch not in instances:
                    raise ViewError(f"chain {chain} position {position}: no {latch} in the netlist")
                before = links[position - 1][0] if position else f"scan_in[{chain}]"
                port, edge = clock_of(latch, instances, drivers)
                edge = f"{port} {'high' if edge == 'fall' else 'low'}"
                lines.append(f"{latch:<24}  {chain:>5}  {position:>8}  {edge:<10}  {before} ({' '.join(clocks.get(before, ('port',)))})"
                             f" and {flop} ({' '.join(clocks[flop])})")

    lines += ["", "Flip-flop order, from scan_in (position 0) to scan_out. A lockup latch marked L sits before its flip-flop."]
    for chain, links in sorted(chains.items()):
        lines += ["", f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(links)} flip-flops"]
        for position, (flop, lockup) in enumerate(links):
            port, edge = clocks[flop]
            lines.append(f"{position:>6}  {'L' if lockup else ' '}  {port:<4} {edge:<4}  {flop}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"views: {len(chains)} chains, {flops} flip-flops, {lockups} lockup latches")
    return 0


# ============================================================================
# Checks
# ============================================================================
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def verdict(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     ... {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")

    # A check that raises, for a missing or unreadable view, fails.
    def run(self, name, check, *arguments):
        try:
            check(self, name, *arguments)
        except Exception as error:
            self.verdict(name, [f"could not run: {error}"])


def compare(label, expected, seen):
    problems = [f"{label} lacks {port}" for port in sorted(set(expected) - set(seen))]
    problems += [f"{label} has {port}, which the netlist has not" for port in sorted(set(seen) - set(expected))]
    problems += [f"{label} gives {port} as {seen[port]}, the netlist as {expected[port]}"
                 for port in sorted(set(expected) & set(seen)) if expected[port] != seen[port]]
    return problems


def check_abstract(report, name, views, path):
    lef = views["lef"] = read_lef(path)
    problems = [f"macro is {lef['name']}, not {DESIGN}"] if lef["name"] != DESIGN else []
    problems += [f"supply pin {supply} missing or not USE {use}" for supply, use in SUPPLY_PINS.items()
                 if lef["uses"].get(supply) != use]
    problems += [f"no obstruction on {layer}" for layer in OBSTRUCTED if layer not in lef["obstructed"]]
    report.verdict(name, problems, f"{lef['size'][0]} x {lef['size'][1]} um, obstructions on "
                                   f"{', '.join(sorted(lef['obstructed']))}")


def check_abstract_pins(report, name, views):
    lef = views["lef"]
    signals = {pin: direction for pin, direction in lef["pins"].items() if lef["uses"].get(pin, "SIGNAL") == "SIGNAL"}
    report.verdict(name, compare("LEF", views["ports"], signals), f"{len(signals)} signal pins")


def check_model(report, name, views, corner, path, sdc):
    model = read_liberty(path)
    pins = model["pins"]
    directions = {pin: group.attribute("direction") for pin, group in pins.items()}
    problems = compare(f"{corner} model", views["ports"], directions)
    problems += [f"no pg_pin {supply}" for supply in SUPPLY_PINS if supply not in model["supplies"]]
    report.verdict(f"{name} pins equal netlist ports", problems, f"{len(pins)} pins")

    clocks = sdc_ports(sdc, "create_clock")
    problems = [] if clocks else [f"{sdc} creates no clock on a port"]
    for clock in sorted(clocks):
        kinds = {kind for pin, related, kind, _ in model["arcs"] if clock in [pin] + (related or "").split()}
        if clock not in pins or pins[clock].attribute("clock") != "true":
            problems.append(f"{clock} is no clock pin")
        if not kinds & set(TREE_ARCS):
            problems.append(f"{clock} has no clock tree delay")
        if not kinds - set(TREE_ARCS) - set(PERIOD_CHECKS):
            problems.append(f"{clock} times no port")
    report.verdict(f"{name} clock pins", problems, " ".join(sorted(clocks)))

    # Ports that the constraints hold by case analysis carry no arc.
    timed = collections.Counter()
    for pin, related, kind, _ in model["arcs"]:
        if kind not in PERIOD_CHECKS:
            timed.update([pin] + (related or "").split())
    groups = collections.defaultdict(list)
    for port in views["ports"]:
        groups[base_name(port)].append(port)
    held = sorted(set(groups) & sdc_ports(sdc, "set_case_analysis"))
    problems = [f"port group {group} has no arc" for group, bits in sorted(groups.items())
                if group not in held and not any(timed[bit] for bit in bits)]
    kinds = collections.Counter(kind for _, _, kind, _ in model["arcs"])
    untimed = [port for port in views["ports"] if not timed[port] and base_name(port) not in held]
    detail = f"{len(model['arcs'])} arcs ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})"
    detail += f"; held by case analysis: {' '.join(held) or 'none'}; bits without an arc: {' '.join(untimed) or 'none'}"
    report.verdict(f"{name} arcs per port group", problems, detail)
    views.setdefault("models", {})[corner] = model


# With both corners loaded in one session, the fast model takes the slow
# clock-to-output, so every such arc must be faster in the fast model.
def check_corners(report, name, views):
    models = views.get("models", {})
    if not {"slow", "fast"} <= set(models):
        raise ViewError("both the slow and the fast model are needed")
    slow = clock_to_output(models["slow"]["arcs"])
    fast = clock_to_output(models["fast"]["arcs"])
    problems = [f"{key[0]} ({key[2]}) is in one model only" for key in sorted(set(slow) ^ set(fast), key=str)]
    compared = [key for key in fast if key in slow and fast[key] is not None and slow[key] is not None]
    for key in compared:
        pin, related, kind, _ = key
        if fast[key] >= slow[key]:
            problems.append(f"{pin}{' from ' + related if related else ''} ({kind}): "
                            f"fast {fast[key]} ps, slow {slow[key]} ps")
    if not compared:
        problems.append("no clock-to-output arc in common")
    report.verdict(name, problems, f"{len(compared)} arcs compared")


def check_gds(report, name, views, path):
    top, box = gds_outline(path)
    width, height = views["lef"]["size"]
    problems = [f"top cell is {top}"] if top != DESIGN else []
    if any(abs(seen - wanted) > 0.001 for seen, wanted in zip(box, (0, 0, width, height))):
        problems.append(f"GDS extent {box} differs from the abstract's (0, 0, {width}, {height})")
    report.verdict(name, problems, f"{top}, {box[2]} x {box[3]} um")


def check_spef(report, name, views, path):
    design = None
    names = {}
    ports = set()
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith(("*D_NET", "*PHYSICAL_PORTS", "*DEFINE")):
                break
            elif section == "names" and line.strip():
                mapped, real = line.split()
                names[mapped] = real
            elif section == "ports" and line.strip():
                port = line.split()[0]
                ports.add(names.get(port, port).replace("\\", ""))
    problems = [f"SPEF design is {design}"] if design != DESIGN else []
    problems += compare("SPEF", views["ports"], {port: views["ports"].get(port) for port in ports})
    report.verdict(name, problems, f"{len(ports)} ports")


def check_chains(report, name, views, chains_path, netlist_path):
    chains = read_chains(chains_path)
    instances = netlist_instances(netlist_path)
    width = sum(1 for port in views["ports"] if base_name(port) == "scan_in")
    problems = [f"{len(chains)} chains for {width} scan inputs"] if len(chains) != width else []
    for chain, links in sorted(chains.items()):
        for position, (flop, lockup) in enumerate(links):
            if flop not in instances:
                problems.append(f"chain {chain} position {position}: {flop} is not in the netlist")
            if lockup and f"scan_lockup_{chain}_{position}" not in instances:
                problems.append(f"chain {chain} position {position}: no lockup latch in the netlist")
    report.verdict(name, problems, f"{sum(len(links) for links in chains.values())} flip-flops in {len(chains)} chains")


def check(arguments):
    report = Report()
    views = {}

    def ports(report, name):
        views["ports"] = netlist_ports(arguments.netlist)
        report.verdict(name, [], f"{len(views['ports'])} ports in {len({base_name(port) for port in views['ports']})} "
                                 "groups")

    report.run("netlist ports", ports)
    if "ports" in views:
        report.run("abstract outline, supplies and obstructions", check_abstract, views, arguments.lef)
        report.run("abstract pins equal netlist ports", check_abstract_pins, views)
        for corner, path in arguments.lib:
            report.run(f"{corner} model", check_model, views, corner, path, arguments.sdc)
        report.run("fast model faster than slow at every clock-to-output arc", check_corners, views)
        report.run("GDS top cell and extent", check_gds, views, arguments.gds)
        report.run("SPEF design and ports", check_spef, views, arguments.spef)
        report.run("chain table against the netlist", check_chains, views, arguments.chains, arguments.netlist)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--chains", required=True)
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--output", required=True)
    views = commands.add_parser("check")
    views.add_argument("--netlist", required=True)
    views.add_argument("--lef", required=True)
    views.add_argument("--lib", action="append", required=True, metavar="CORNER=PATH",
                       type=lambda text: tuple(text.split("=", 1)))
    views.add_argument("--sdc", required=True)
    views.add_argument("--gds", required=True)
    views.add_argument("--spef", required=True)
    views.add_argument("--chains", required=True)
    arguments = parser.parse_args()
    try:
        return describe(arguments) if arguments.command == "chains" else check(arguments)
    except ViewError as error:
        print(f"views: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

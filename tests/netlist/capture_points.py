#!/usr/bin/env python3
# ============================================================================
# capture_points.py : flops whose capture is predicted from the netlist
# ============================================================================
import argparse
import gzip
import re
import sys
from collections import defaultdict

from trace_chains import (CHAINS, FLOP, OUTPUT_PINS, RESET_FLOP, SCAN_FLOP, BUFFER, INVERTER,
                          build_loads, cell_function, read_netlist, trace)

MAX_SOURCES = 4
MAX_GATES = 12
CHECKS_PER_KIND = 8

# Port levels that the capture testbench holds during the capture pulse.
# Every other input but the clocks is held at 0.
HELD_INPUTS = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "aresetn": 1, "trst_n": 1, "tms": 1}
CLOCK_PORTS = ("clk", "aclk", "tck")
CAPTURE_CLOCKS = ("clk", "aclk")


# ============================================================================
# Cell functions
# ============================================================================
# Liberty output functions, parsed into Python expressions over pin names.
def read_functions(paths):
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = to_python(match.group(1))
    return functions


def to_python(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()'&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(1 - {primary()})"
        elif token == "(":
            result = either()
            take()
        elif token in ("0", "1"):
            result = token
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(1 - {result})"
        return result

    def both():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    return either()


# ============================================================================
# Netlist graph
# ============================================================================
def build_drivers(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (name, pin)
    return drivers


# The clock port behind a clock pin, through buffers, inverters and clock
# gates, or None where anything else drives it.
def clock_root(net, drivers, instances, ports):
    for _ in range(200):
        if ports.get(net) == "input":
            return net
        if net not in drivers:
            return None
        name, pin = drivers[net]
        master, pins = instances[name]
        function = cell_function(master)
        if (BUFFER.match(function) or INVERTER.match(function)) and pin == "Y":
            net = pins["A"][0]
        elif function.startswith("ICG") and pin == "GCLK":
            net = pins["CLK"][0]
        else:
            return None
    return None


# Nets that the held inputs and the tie cells fix whatever the flops hold,
# each with its level and whether an input takes part.
def held_levels(ports, instances, loads, functions):
    levels = {}
    pending = []
    for net, direction in ports.items():
        if direction == "input" and net not in CLOCK_PORTS:
            levels[net] = (HELD_INPUTS.get(net, 0), True)
            pending.append(net)
    for name, (master, pins) in instances.items():
        if cell_function(master).startswith("TIE"):
            for pin, nets in pins.items():
                if (master, pin) in functions:
                    levels[nets[0]] = (eval(functions[(master, pin)], {}, {"v": {}}), False)
                    pending.append(nets[0])
    while pending:
        net = pending.pop()
        for name, _ in loads.get(net, []):
            master, pins = instances[name]
            function = cell_function(master)
            if FLOP.match(function) or function.startswith(("ICG", "DLL", "DHL")):
                continue
            inputs = {pin: nets[0] for pin, nets in pins.items() if pin not in OUTPUT_PINS and nets}
            unknown = [pin for pin, input_net in inputs.items() if input_net not in levels]
            if len(unknown) > 8:
                continue
            from_input = any(levels[input_net][1] for input_net in inputs.values() if input_net in levels)
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS or (master, pin) not in functions or not nets or nets[0] in levels:
                    continue
                results = set()
                for index in range(1 << len(unknown)):
                    values = {input_pin: levels[input_net][0] for input_pin, input_net in inputs.items()
                              if input_net in levels}
                    values.update({input_pin: (index >> bit) & 1 for bit, input_pin in enumerate(unknown)})
                    results.add(eval(functions[(master, pin)], {}, {"v": values}) & 1)
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    levels[nets[0]] = (results.pop(), from_input)
                    pending.append(nets[0])
    return levels


class Cone:
    def __init__(self):
        self.sources = []
        self.gates = 0
        self.inputs = set()


# Expression of a net in the flop states (s[i]) of the cone's sources, or
# None where the cone reaches a latch, a clock gate, a macro, a clock, more
# than MAX_SOURCES flops or more than MAX_GATES gates.
def expand(net, cone, drivers, instances, ports, functions, levels):
    if net in levels:
        level, from_input = levels[net]
        cone.inputs.add("input" if from_input else "tie")
        return str(level)
    if ports.get(net) == "input" or net not in drivers:
        return None
    name, pin = drivers[net]
    master, pins = instances[name]
    function = cell_function(master)
    if FLOP.match(function):
        if pin != "QN":
            return None
        if name not in cone.sources:
            if len(cone.sources) == MAX_SOURCES:
                return None
            cone.sources.append(name)
        return f"(1 - s[{cone.sources.index(name)}])"
    if (master, pin) not in functions or function.startswith(("ICG", "DLL", "DHL")):
        return None
    if not (BUFFER.match(function) or INVERTER.match(function)):
        cone.gates += 1
        if cone.gates > MAX_GATES:
            return None
    values = {}
    for input_pin, input_nets in pins.items():
        if input_pin in OUTPUT_PINS or not input_nets:
            continue
        expression = expand(input_nets[0], cone, drivers, instances, ports, functions, levels)
        if expression is None:
            return None
        values[input_pin] = expression
    text = functions[(master, pin)]
    return re.sub(r"v\['(\w+)'\]", lambda match: values.get(match.group(1), "None"), text)


def truth_table(expression, count):
    table = 0
    for index in range(1 << count):
        s = [(index >> bit) & 1 for bit in range(count)]
        if eval(expression, {}, {"s": s}) & 1:
            table |= 1 << index
    return table


# The sources that the table depends on, and the table over them alone.
def reduce_sources(table, sources):
    count = len(sources)
    needed = [bit for bit in range(count)
              if any(((table >> index) & 1) != ((table >> (index ^ (1 << bit))) & 1)
                     for index in range(1 << count))]
    reduced = 0
    for index in range(1 << len(needed)):
        full = sum(((index >> position) & 1) << bit for position, bit in enumerate(needed))
        if (table >> full) & 1:
            reduced |= 1 << index
    return reduced, [sources[bit] for bit in needed]


# ============================================================================
# Selection
# ============================================================================
# Kinds: a pipeline register (D a buffered or inverted copy of one flop)
# and logic of two to four flops. Each kind is taken from both capture
# clocks and spread over the chains.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--per-kind", type=int, default=CHECKS_PER_KIND)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist)
    loads = build_loads(instances)
    drivers = build_drivers(instances)
    levels = held_levels(ports, instances, loads, functions)
    print(f"{len(levels)} nets held by the inputs and tie cells")
    scan_outputs = {name for name, direction in ports.items()
                    if direction == "output" and name.startswith("scan_out[")}

    place = {}
    lengths = []
    link_parity = []
    for chain in range(CHAINS):
        result, errors = trace(chain, ports, instances, loads, scan_outputs)
        if errors:
            for error in errors:
                print(f"CAPTURE FAIL {error}")
            sys.exit(1)
        lengths.append(result["length"])
        link_parity.append(result["link_parity"])
        for position, flop in enumerate(result["flops"]):
            place[flop] = (chain, position)

    # state of position k after a load: pattern bit ^ load parity
    # scan_out while position k sits at the end: state ^ unload parity
    def load_parity(chain, position):
        return (sum(link_parity[chain][:position + 1]) + position) % 2

    def unload_parity(chain, position):
        return (sum(link_parity[chain][position + 1:]) + lengths[chain] - position) % 2

    candidates = defaultdict(list)
    for name in sorted(place):
        master, pins = instances[name]
        function = cell_function(master)
        if not SCAN_FLOP.match(function) or RESET_FLOP.match(function):
            continue
        domain = clock_root(pins["CLK"][0], drivers, instances, ports)
        if domain not in CAPTURE_CLOCKS:
            continue
        cone = Cone()
        expression = expand(pins["D"][0], cone, drivers, instances, ports, functions, levels)
        if expression is None or not cone.sources:
            continue
        table, cone.sources = reduce_sources(truth_table(expression, len(cone.sources)), cone.sources)
        count = len(cone.sources)
        if count == 0 or name in cone.sources:
            continue
        if cone.gates == 0 and count == 1:
            kind = "pipeline"
        elif count >= 2:
            kind = "logic"
        else:
            continue
        source_domains = {clock_root(instances[source][1]["CLK"][0], drivers, instances, ports)
                          for source in cone.sources}
        candidates[(kind, domain)].append((name, cone, table, source_domains))

    # Balanced tables first, so that a stuck flop shows in few rounds.
    def imbalance(candidate):
        table, count = candidate[2], len(candidate[1].sources)
        return abs(2 * bin(table).count("1") - (1 << count)) / (1 << count), candidate[0]

    checks = []
    used_chains = defaultdict(int)
    for kind in ("pipeline", "logic"):
        for domain in CAPTURE_CLOCKS:
            pool = sorted(candidates[(kind, domain)], key=imbalance)
            print(f"{kind:8} {domain:5} {len(pool):6} candidates")
            taken = 0
            for round_limit in range(1, 100):
                for name, cone, table, source_domains in pool:
                    if taken == arguments.per_kind:
                        break
                    chain, position = place[name]
                    if used_chains[chain] >= round_limit or any(check[0] == name for check in checks):
                        continue
                    used_chains[chain] += 1
                    checks.append((name, kind, domain, cone, table, source_domains))
                    taken += 1
                if taken == arguments.per_kind or taken == len(pool):
                    break

    if not checks:
        print("CAPTURE FAIL no flop with a predictable capture")
        sys.exit(1)

    with open(arguments.table, "w") as table_file:
        table_file.write("check\tkind\tclock\tflop\tchain\tposition\ttable\tsources\tsource_clocks\tinputs\tgates\n")
        for index, (name, kind, domain, cone, table, source_domains) in enumerate(checks):
            chain, position = place[name]
            sources = " ".join(f"{source}@{place[source][0]}:{place[source][1]}" for source in cone.sources)
            table_file.write(f"{index}\t{kind}\t{domain}\t{name}\t{chain}\t{position}\t{table:#06x}\t{sources}\t"
                             f"{','.join(sorted(str(d) for d in source_domains))}\t"
                             f"{','.join(sorted(cone.inputs)) or '-'}\t{cone.gates}\n")

    def sv_list(values):
        return "'{" + ", ".join(values) + "}"

    count = len(checks)
    rows = {"chain": [], "position": [], "unload": [], "sources": [], "table": [], "name": [],
            "source_chain": [], "source_position": [], "source_load": []}
    for name, kind, domain, cone, table, _ in checks:
        chain, position = place[name]
        rows["chain"].append(str(chain))
        rows["position"].append(str(position))
        rows["unload"].append(str(unload_parity(chain, position)))
        rows["sources"].append(str(len(cone.sources)))
        rows["table"].append(f"16'h{table:04x}")
        rows["name"].append('"' + name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"') + '"')
        padded = cone.sources + [None] * (MAX_SOURCES - len(cone.sources))
        rows["source_chain"].append(sv_list(str(place[s][0]) if s else "0" for s in padded))
        rows["source_position"].append(sv_list(str(place[s][1]) if s else "0" for s in padded))
        rows["source_load"].append(sv_list(str(load_parity(*place[s])) if s else "0" for s in padded))

    with open(arguments.include, "w") as include:
        include.write("// " + "=" * 76 + "\n")
        include.write("// capture.svh : predicted capture values, written by capture_points.py\n")
        include.write("// " + "=" * 76 + "\n")
        include.write(f"localparam int CHECKS = {count};\n")
        include.write(f"localparam int MAX_SOURCES = {MAX_SOURCES};\n")
        include.write(f"localparam int CHECK_CHAIN [{count}] = {sv_list(rows['chain'])};\n")
        include.write(f"localparam int CHECK_POSITION [{count}] = {sv_list(rows['position'])};\n")
        include.write(f"localparam bit CHECK_UNLOAD_PARITY [{count}] = {sv_list(rows['unload'])};\n")
        include.write(f"localparam int CHECK_SOURCES [{count}] = {sv_list(rows['sources'])};\n")
        include.write(f"localparam bit [15:0] CHECK_TABLE [{count}] = {sv_list(rows['table'])};\n")
        include.write(f"localparam string CHECK_NAME [{count}] = {sv_list(rows['name'])};\n")
        include.write(f"localparam int SOURCE_CHAIN [{count}][{MAX_SOURCES}] = {sv_list(rows['source_chain'])};\n")
        include.write(f"localparam int SOURCE_POSITION [{count}][{MAX_SOURCES}] = "
                      f"{sv_list(rows['source_position'])};\n")
        include.write(f"localparam bit SOURCE_LOAD_PARITY [{count}][{MAX_SOURCES}] = "
                      f"{sv_list(rows['source_load'])};\n")

    for index, (name, kind, domain, cone, table, _) in enumerate(checks):
        chain, position = place[name]
        print(f"check {index:2}  {kind:8} {domain:5} chain {chain:2} position {position:4}  "
              f"sources {len(cone.sources)}  gates {cone.gates}  {name}")
    print(f"CAPTURE POINTS {len(checks)}")


if __name__ == "__main__":
    main()

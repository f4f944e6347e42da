#!/usr/bin/env python3
# ============================================================================
# check_targets.py : specification targets on the routed layout
# ============================================================================
import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys

# ============================================================================
# Targets
# ============================================================================
UTILIZATION     = 0.63      # synthesized cells and macros over the core
UTILIZATION_TOL = 0.01
ASPECT          = 2.0       # core width over height, long side north
ASPECT_TOL      = 0.02
SLVT_CAP        = 0.28      # share of logic cells
PHYSICAL_CELLS  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX       = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES        = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SESSION_SECONDS = 1200

rows = []
latencies = []
errors = []


def row(check, item, value, unit="", limit="", status="info", mode="-", corner="-"):
    rows.append({"check": check, "mode": mode, "corner": corner, "item": item, "value": value,
                 "unit": unit, "limit": limit, "status": status})


def read_pending(path):
    pending = {}
    if not os.path.exists(path):
        return pending
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            errors.append(f"{path}:{number}: row {words[0]} gives no reason")
            continue
        if ":" not in words[0]:
            pending[words[0]] = words[1]
    return pending


# ============================================================================
# Sessions
# ============================================================================
def run_session(command, environment, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=dict(os.environ, **environment), stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            return f"timed out after {SESSION_SECONDS} s, see {log_path}"
        except OSError as error:
            return f"cannot start {command[0]}: {error}"
    if result.returncode:
        return f"exit code {result.returncode}, see {log_path}"
    return None


def read_facts(path):
    facts = {"unit": {}, "core": None, "die": None, "master": {}, "clock": {}, "latency": [],
             "no_arrival": [], "slew": [], "missing_net": []}
    lines = open(path).read().splitlines()
    if lines[-1:] != ["end"]:
        raise ValueError(f"{path} ends early")
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "unit":
            facts["unit"][fields[1]] = fields[2]
        elif kind in ("core", "die"):
            facts[kind] = [float(value) for value in fields[1:5]]
        elif kind == "master":
            facts["master"][fields[1]] = (fields[2], int(fields[3]), float(fields[4]))
        elif kind == "clock":
            facts["clock"][fields[1]] = float(fields[2])
        elif kind == "latency":
            facts["latency"].append((fields[1], fields[2], fields[3], float(fields[4])))
        elif kind == "no_arrival":
            facts["no_arrival"].append((fields[1], fields[2], fields[3]))
        elif kind == "slew":
            facts["slew"].append((fields[1], fields[2], fields[3].split(",") if fields[3] else [], float(fields[4])))
        elif kind == "missing_net":
            facts["missing_net"].append(fields[1])
        else:
            raise ValueError(f"{path}: unknown line {line[:80]}")
    return facts


def clock_slew_limits(path):
    limits = {}
    for line in open(path):
        if not line.startswith("set_max_transition") or "-clock_path" not in line:
            continue
        match = re.match(r"set_max_transition (?:-\S+ )*(\d+(?:\.\d*)?) \[get_clocks \{([^}]*)\}\]$", line.strip())
        if not match:
            raise ValueError(f"{path}: cannot read {line.strip()}")
        for clock in match.group(2).split():
            limits[clock] = min(float(match.group(1)), limits.get(clock, float("inf")))
    return limits


# ============================================================================
# Netlist
# ============================================================================
def netlist_masters(path):
    counts = {}
    for match in re.finditer(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", open(path).read(), re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def read_plan(path):
    text = open(path).read()
    core = [float(value) for value in re.search(r"set core_area\s+\{([^}]*)\}", text).group(1).split()]
    cells = float(re.search(r"set cell_area_um2\s+(\S+)", text).group(1))
    macros = float(re.search(r"set macro_area_um2\s+(\S+)", text).group(1))
    return core, cells, macros


# ============================================================================
# Figures
# ============================================================================
def outline_and_cells(facts, plan):
    core_x0, core_y0, core_x1, core_y1 = facts["core"]
    width, height = core_x1 - core_x0, core_y1 - core_y0
    core_area = width * height
    die_width, die_height = facts["die"][2] - facts["die"][0], facts["die"][3] - facts["die"][1]
    row("outline", "core", f"{width:.3f} x {height:.3f}", "um")
    row("outline", "die", f"{die_width:.3f} x {die_height:.3f}", "um")
    plan_core, plan_cells, plan_macros = plan
    if any(abs(a - b) > 0.001 for a, b in zip(plan_core, facts["core"])):
        errors.append(f"core {facts['core']} of the layout is not the plan's {plan_core}")
    aspect = width / height
    good = abs(aspect - ASPECT) <= ASPECT_TOL and width > height
    row("aspect_ratio", "core width over height", f"{aspect:.3f}", "",
        f"{ASPECT} +- {ASPECT_TOL}, wider", "pass" if good else "fail")

    synthesized = (plan_cells + plan_macros) / core_area
    good = abs(synthesized - UTILIZATION) <= UTILIZATION_TOL
    row("utilization", "synthesized cells and macros", f"{synthesized:.4f}", "",
        f"{UTILIZATION} +- {UTILIZATION_TOL}", "pass" if good else "fail")

    area = {"logic": 0.0, "physical": 0.0, "macro": 0.0}
    count = {"logic": 0, "physical": 0, "macro": 0}
    vt_count = {name: 0 for name in VT_NAMES.values()}
    for name, (kind, number, each) in facts["master"].items():
        if kind == "BLOCK":
            group = "macro"
        elif kind in ("CORE_SPACER", "CORE_WELLTAP") or PHYSICAL_CELLS.match(name):
            group = "physical"
        else:
            group = "logic"
            match = VT_SUFFIX.search(name)
            if not match:
                errors.append(f"no threshold flavour in cell {name}")
                continue
            vt_count[VT_NAMES[match.group(1)]] += number
        area[group] += number * each
        count[group] += number
    row("utilization", "routed logic cells", f"{area['logic'] / core_area:.4f}")
    row("utilization", "routed logic cells and macros", f"{(area['logic'] + area['macro']) / core_area:.4f}")
    row("utilization", "routed, with fill, decap and taps", f"{sum(area.values()) / core_area:.4f}")
    row("cells", "logic cells", str(count["logic"]))
    row("cells", "fill, decap and tap cells", str(count["physical"]))
    row("cells", "macros", str(count["macro"]))

    for name, number in vt_count.items():
        share = number / count["logic"]
        if name == "SLVT":
            row("slvt_share", f"{name} of logic cells", f"{share:.4f}", "", f"<= {SLVT_CAP}",
                "pass" if share <= SLVT_CAP else "fail")
        else:
            row("vt_mix", f"{name} of logic cells", f"{share:.4f}")
    return count


def clock_latency(mode, corner, facts):
    groups = {}
    for clock, group, pin, latency in facts["latency"]:
        groups.setdefault((clock, group), []).append((latency, pin))
    for (clock, group), values in sorted(groups.items()):
        values.sort()
        low, high = values[0], values[-1]
        mean = sum(value for value, _ in values) / len(values)
        label = f"{clock} {group}s"
        latencies.append((mode, corner, clock, f"{group}s", str(len(values)), f"{low[0]:.1f}", f"{mean:.1f}",
                          f"{high[0]:.1f}", f"{high[0] - low[0]:.1f}"))
        row("clock_latency", f"{label} count", str(len(values)), "", mode=mode, corner=corner)
        row("clock_latency", f"{label} min, at {low[1]}", f"{low[0]:.2f}", "ps", mode=mode, corner=corner)
        row("clock_latency", f"{label} mean", f"{mean:.2f}", "ps", mode=mode, corner=corner)
        row("clock_latency", f"{label} max, at {high[1]}", f"{high[0]:.2f}", "ps", mode=mode, corner=corner)
        row("clock_skew", f"{label} max - min", f"{high[0] - low[0]:.2f}", "ps", mode=mode, corner=corner)
    for clock, group, pin in facts["no_arrival"][:10]:
        errors.append(f"{mode} {corner}: no {clock} edge reaches {pin}")
    if len(facts["no_arrival"]) > 10:
        errors.append(f"{mode} {corner}: {len(facts['no_arrival']) - 10} more clock pins without their clock edge")


def clock_slew(mode, corner, facts, limits):
    worst = max(facts["slew"], key=lambda entry: entry[3])
    row("clock_slew", "clock tree pins", str(len(facts["slew"])), "", mode=mode, corner=corner)
    if not limits:
        row("clock_slew", f"worst, at {worst[0]} ({worst[1]})", f"{worst[3]:.2f}", "ps",
            "not limited by the SDC", mode=mode, corner=corner)
        return
    over = []
    for pin, cell, clocks, slew in facts["slew"]:
        limit = min((limits[clock] for clock in clocks if clock in limits), default=None)
        if limit is not None and slew > limit:
            over.append((slew - limit, pin, slew, limit))
    status = "fail" if over else "pass"
    row("clock_slew", f"worst, at {worst[0]} ({worst[1]})", f"{worst[3]:.2f}", "ps",
        ", ".join(f"{clock} {limit:g}" for clock, limit in sorted(limits.items())), status, mode, corner)
    if over:
        excess, pin, slew, limit = max(over)
        row("clock_slew", f"pins over the limit, worst {pin} at {slew:.2f} against {limit:g}", str(len(over)),
            "", "0", "fail", mode, corner)


def print_table(header, lines):
    widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
    for line in [header] + lines:
        print("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    modes = dict(entry.split("=", 1) for entry in args.sdc)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_targets.tcl")
    inputs = [args.def_path, args.spef, args.netlist, args.plan, *modes.values(), *args.lef]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL missing input {path}")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)
    pending = read_pending(args.pending)

    # ========================================================================
    # One session for each mode and corner
    # ========================================================================
    sessions = []
    for mode, sdc in modes.items():
        for corner in args.corner:
            work = os.path.join(args.out, f"{mode}_{corner}")
            os.makedirs(work, exist_ok=True)
            for name in os.listdir(work):
                os.remove(os.path.join(work, name))
            environment = {"CORNER": corner, "SDC": sdc, "DEF": args.def_path, "SPEF": args.spef,
                           "LEFS": " ".join(args.lef), "WORK_DIR": work, "FACTS": os.path.join(work, "facts.tsv"),
                           "WRITTEN_SDC": os.path.join(work, "constraints.sdc"),
                           "LAYOUT_FACTS": "0" if sessions else "1"}
            sessions.append((mode, corner, work, environment))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {pool.submit(run_session, command, environment, os.path.join(work, "session.log")): (mode, corner)
                   for mode, corner, work, environment in sessions}
        netlist = netlist_masters(args.netlist)
        for future in concurrent.futures.as_completed(running):
            mode, corner = running[future]
            problem = future.result()
            print(f"targets: {mode} at {corner} {'failed: ' + problem if problem else 'done'}", flush=True)
            if problem:
                errors.append(f"session {mode} {corner}: {problem}")

    results = {}
    for mode, corner, work, environment in sessions:
        try:
            results[(mode, corner)] = (read_facts(environment["FACTS"]), clock_slew_limits(environment["WRITTEN_SDC"]))
        except (OSError, ValueError, IndexError) as error:
            errors.append(f"session {mode} {corner}: {error}")

    # ========================================================================
    # Figures and limits
    # ========================================================================
    if len(results) == len(sessions):
        layout = results[(sessions[0][0], sessions[0][1])][0]
        try:
            outline_and_cells(layout, read_plan(args.plan))
        except (AttributeError, ValueError):
            errors.append(f"{args.plan}: no core area, cell area or macro area")
        for name, (kind, number, each) in layout["master"].items():
            if netlist.get(name, 0) != number:
                errors.append(f"{name}: {netlist.get(name, 0)} in the netlist, {number} in the layout")
        for name in set(netlist) - set(layout["master"]):
            errors.append(f"{name}: {netlist[name]} in the netlist, none in the layout")
        for (mode, corner), (facts, limits) in results.items():
            if facts["unit"].get("time") != "ps":
                errors.append(f"session {mode} {corner}: time unit {facts['unit'].get('time')}, not ps")
                continue
            for net in facts["missing_net"]:
                errors.append(f"session {mode} {corner}: clock net {net} not found by the timer")
            if not facts["latency"] or not facts["slew"]:
                errors.append(f"session {mode} {corner}: no clock pins found")
                continue
            clock_latency(mode, corner, facts)
            clock_slew(mode, corner, facts, limits)

    for entry in rows:
        if entry["status"] == "fail":
            key = next((key for key in pending if fnmatch.fnmatchcase(entry["check"], key)), None)
            if key:
                entry["status"] = "pending"
                entry["limit"] += f" (pending: {pending[key]})"

    # ========================================================================
    # Report
    # ========================================================================
    columns = ["check", "mode", "corner", "item", "value", "unit", "limit", "status"]
    with open(os.path.join(args.out, "targets.tsv"), "w") as table:
        table.write("\t".join(columns) + "\n")
        for entry in rows:
            table.write("\t".join(entry[column] for column in columns) + "\n")
    shown = [entry for entry in rows if entry["check"] not in ("clock_latency", "clock_skew")]
    print_table(columns, [[entry[column] for column in columns] for entry in shown])
    print()
    print("Clock latency at the clock pins, midway between early and late arrival (ps)")
    print_table(["mode", "corner", "clock", "sinks", "count", "min", "mean", "max", "skew"], latencies)
    print()

    failed = [entry for entry in rows if entry["status"] == "fail"]
    open_items = [entry for entry in rows if entry["status"] == "pending"]
    used = {key for key in pending for entry in open_items if fnmatch.fnmatchcase(entry["check"], key)}
    for key in sorted(set(pending) - used):
        if key in ("utilization", "aspect_ratio", "slvt_share", "clock_slew"):
            print(f"note: pending row {key} lists nothing that fails")
    for entry in failed:
        where = " ".join(word for word in (entry["mode"], entry["corner"]) if word != "-")
        value = " ".join(word for word in (entry["value"], entry["unit"]) if word)
        print(f"FAIL {entry['check']}{' ' + where if where else ''}: {entry['item']} {value}, limit {entry['limit']}")
    for message in errors:
        print(f"FAIL {message}")
    passed = sum(1 for entry in rows if entry["status"] == "pass")
    print(f"targets: {passed} pass, {len(failed)} fail, {len(open_items)} pending, {len(errors)} errors; "
          f"table in {os.path.join(args.out, 'targets.tsv')}")
    sys.exit(1 if failed or errors else 0)


if __name__ == "__main__":
    main()

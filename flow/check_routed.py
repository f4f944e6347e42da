#!/usr/bin/env python3
# ============================================================================
# check_routed.py : gate on the detailed-routing stage
# ============================================================================
import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys

SESSION_SECONDS = 1200
SUPPLY_NETS     = {"VDD": "POWER", "VSS": "GROUND"}
FIXED           = ("FIRM", "LOCKED", "COVER")
BOUNDED_KINDS   = ("unconstrained endpoints", "input ports missing set_input_delay",
                   "output ports missing set_output_delay")
TIMING_REPORTS  = {"setup_slow.rpt": ("setup", "slow"), "setup_fast.rpt": ("setup", "fast"),
                   "hold_slow.rpt": ("hold", "slow"), "hold_fast.rpt": ("hold", "fast")}

failures = []
summary = []


def fail(message, key=None):
    failures.append((key, message))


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
            fail(f"{path}:{number}: row {words[0]} gives no reason")
            continue
        if ":" not in words[0]:
            pending[words[0]] = words[1]
    return pending


# ============================================================================
# Router log and markers
# ============================================================================
def router_log(path):
    text = open(path).read()
    for line in text.splitlines():
        if line.startswith("[ERROR"):
            fail(f"router log: {line}")
    if "[INFO DRT-0198] Complete detail routing." not in text:
        fail("router log: detailed routing did not complete")
    counts = re.findall(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.", text, re.M)
    if not counts:
        fail("router log: no violation count")
    else:
        summary.append(f"router's last count {counts[-1]} violations")


def router_markers(path):
    markers = []
    marker = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = re.match(r"violation type: (.+)$", line)
        if match:
            marker = {"type": match.group(1)}
            markers.append(marker)
            continue
        match = re.match(r"\tsrcs: (.*)$", line)
        if match and marker and "sources" not in marker:
            marker["sources"] = match.group(1).strip()
            continue
        match = re.match(r"\tbbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$", line)
        if match and marker and "box" not in marker:
            marker["box"] = "({}, {}) - ({}, {})".format(*match.groups()[:4])
            marker["layer"] = match.group(5)
            continue
        fail(f"{path}:{number}: cannot read '{line}'")
    for marker in markers:
        if "box" not in marker or "sources" not in marker:
            fail(f"{path}: marker {marker['type']} without its sources or box")
            continue
        fail(f"router marker: {marker['type']} on {marker['layer']} at {marker['box']}, {marker['sources']}",
             "router_drc")
    summary.append(f"{len(markers)} router markers")


# ============================================================================
# Routed timing of the flow
# ============================================================================
def timing_report(path, check, corner):
    group = None
    worst = None
    heading = "max_delay/setup" if check == "setup" else "min_delay/hold"
    for number, line in enumerate(open(path), 1):
        line = line.rstrip()
        match = re.match(r"(max_delay/setup|min_delay/hold) group (.+)$", line)
        if match:
            if match.group(1) != heading:
                fail(f"{path}:{number}: {match.group(1)} in a {check} report")
            group = match.group(2)
            continue
        match = re.match(r"(\S+) \(([^)]*)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
        if match and group:
            endpoint, slack = match.group(1), float(match.group(5))
            if worst is None or slack < worst[0]:
                worst = (slack, endpoint, group)
            if slack < 0:
                fail(f"routed {check} slack {slack:.2f} ps at {corner}, group {group}, at {endpoint}",
                     f"routed_{check}_slack")
            continue
        if not line or line.startswith(("----", "Endpoint")) or re.match(r"\s+Required\s+Actual$", line):
            continue
        fail(f"{path}:{number}: cannot read '{line}'")
    if worst is None:
        fail(f"{path}: no paths")
    else:
        summary.append(f"{check} {worst[0]:+.2f} ps at {corner}")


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
    lines = open(path).read().splitlines()
    if lines[-1:] != ["end"]:
        raise ValueError(f"{path} ends early")
    return [line.split("\t") for line in lines[:-1]]


def constraint_messages(mode, log_path):
    text = open(log_path).read()
    if "check: constraints begin" not in text:
        fail(f"{mode}: the session stopped before its SDC")
        return
    inside = text.split("check: constraints begin", 1)[1]
    ended = "check: constraints end" in inside
    inside = inside.split("check: constraints end", 1)[0]
    for line in inside.splitlines():
        if re.search(r"WARNING|ERROR|Error", line):
            fail(f"{mode} SDC: {line.strip()}")
    if not ended:
        fail(f"{mode} SDC: reading stopped, see {log_path}")


def mode_facts(mode, facts):
    excused = {"bounded": 0, "constant": 0}
    announced = {}
    listed = {}
    for fields in facts:
        kind = fields[0]
        if kind == "setup_warning":
            announced[fields[1]] = int(fields[2])
        elif kind == "setup_item":
            label, name, state = fields[1], fields[2], fields[3]
            listed[label] = listed.get(label, 0) + 1
            if label in BOUNDED_KINDS and state in excused:
                excused[state] += 1
            else:
                fail(f"{mode}: {label}: {name} ({state})")
        elif kind == "unparsed":
            fail(f"{mode}: check_setup line not read: {fields[1]}")
        elif kind not in ("core", "grid", "supply_net", "unrouted", "signal_nets", "supply_pin", "macro",
                          "supply_pins"):
            fail(f"{mode}: unknown fact {kind}")
    for label, count in announced.items():
        if listed.get(label, 0) != count:
            fail(f"{mode}: check_setup announces {count} {label} but lists {listed.get(label, 0)}")
    summary.append(f"{mode}: {sum(announced.values()) - sum(excused.values())} unconstrained, "
                   f"{excused['bounded']} bounded by set_max_delay alone, {excused['constant']} stopped by case values")


# ============================================================================
# Database
# ============================================================================
def read_plan(path):
    text = open(path).read()
    block = re.search(r"set macro_places \{\n(.*?)\n\}", text, re.S)
    if not block:
        raise ValueError(f"{path}: no macro_places")
    places = {}
    for line in block.group(1).splitlines():
        match = re.match(r"\s*\{(\S+)\} (\S+) (\S+) (\S+) (\S+) (\S+)$", line)
        if not match:
            raise ValueError(f"{path}: cannot read '{line}'")
        name, x, y, orientation, width, height = match.groups()
        places[name] = (float(x), float(y), orientation, float(width), float(height))
    return places


def database(facts, plan):
    core = grid = None
    macros = {}
    supplies = {}
    for fields in facts:
        kind = fields[0]
        if kind == "core":
            core = [int(value) for value in fields[1:5]]
        elif kind == "grid":
            grid = [int(value) for value in fields[1:4]]
        elif kind == "supply_net":
            supplies[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), int(fields[5]))
        elif kind == "unrouted":
            fail(f"unrouted net {fields[1]} with {fields[2]} pins")
        elif kind == "signal_nets":
            summary.append(f"{fields[1]} signal nets of two or more pins")
        elif kind == "supply_pin":
            fail(f"supply pin {fields[1]}/{fields[2]} ({fields[3]}) on {fields[4]}")
        elif kind == "supply_pins":
            summary.append(f"{fields[1]} supply pins")
        elif kind == "macro":
            macros[fields[1].replace("\\", "")] = (fields[2], fields[3], fields[4], [int(value) for value in fields[5:9]])
    if core is None or grid is None:
        fail("database facts are missing")
        return

    # supplies
    for name, kind in SUPPLY_NETS.items():
        if name not in supplies:
            fail(f"supply net {name} is missing")
            continue
        sig_type, wires, ports, pins = supplies[name]
        if sig_type != kind or not wires or not ports:
            fail(f"supply net {name}: {sig_type}, {wires} special wires, {ports} ports")
    for name in set(supplies) - set(SUPPLY_NETS):
        fail(f"supply net {name} is not VDD or VSS")

    # macros against the plan
    dbu, site_width, row_height = grid
    for name in sorted(set(plan) - set(macros)):
        fail(f"macro {name} of the plan is not in the layout")
    boxes = []
    for name, (master, orientation, status, box) in sorted(macros.items()):
        boxes.append((name, box))
        if name not in plan:
            fail(f"macro {name} is not in the plan")
            continue
        x, y, planned_orientation, width, height = plan[name]
        if status not in FIXED:
            fail(f"macro {name} is {status}, not fixed")
        if orientation != planned_orientation:
            fail(f"macro {name} is {orientation}, the plan has {planned_orientation}")
        if abs(box[0] - x * dbu) > 1 or abs(box[1] - y * dbu) > 1:
            fail(f"macro {name} at ({box[0] / dbu}, {box[1] / dbu}), the plan has ({x}, {y})")
        if abs(box[2] - box[0] - width * dbu) > 1 or abs(box[3] - box[1] - height * dbu) > 1:
            fail(f"macro {name} ({master}) is not {width} x {height} um")
        if (box[0] - core[0]) % site_width or (box[1] - core[1]) % row_height:
            fail(f"macro {name} at ({box[0] / dbu}, {box[1] / dbu}) is off the site and row grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"macro {name} reaches outside the core")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                fail(f"macros {name} and {other} overlap")
    summary.append(f"{len(macros)} macros against {len(plan)} planned")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--router-log", default="detail.log")
    args = parser.parse_args()

    modes = dict(entry.split("=", 1) for entry in args.sdc)
    stage = {name: os.path.join(args.stage, name)
             for name in ["sjc.def", args.router_log, "drc_final.rpt", *TIMING_REPORTS]}
    missing = [path for path in [*stage.values(), args.plan, *modes.values(), *args.lef] if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL missing input {path}")
        sys.exit(1)
    pending = read_pending(args.pending)

    # ========================================================================
    # One session for each mode, at the slow corner
    # ========================================================================
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_routed.tcl")
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    sessions = []
    for mode, sdc in modes.items():
        work = os.path.join(args.out, mode)
        os.makedirs(work, exist_ok=True)
        for name in os.listdir(work):
            os.remove(os.path.join(work, name))
        environment = {"CORNER": "slow", "SDC": sdc, "DEF": stage["sjc.def"], "LEFS": " ".join(args.lef),
                       "WORK_DIR": work, "FACTS": os.path.join(work, "facts.tsv"),
                       "DATABASE_FACTS": "0" if sessions else "1"}
        sessions.append((mode, work, environment))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {pool.submit(run_session, command, environment, os.path.join(work, "session.log")): mode
                   for mode, work, environment in sessions}

        # ====================================================================
        # Stage reports, while the sessions run
        # ====================================================================
        router_log(stage[args.router_log])
        router_markers(stage["drc_final.rpt"])
        for name, (check, corner) in TIMING_REPORTS.items():
            timing_report(stage[name], check, corner)
        try:
            plan = read_plan(args.plan)
        except ValueError as error:
            fail(str(error))
            plan = {}

        for future in concurrent.futures.as_completed(running):
            problem = future.result()
            if problem:
                fail(f"{running[future]} session: {problem}")

    for mode, work, environment in sessions:
        constraint_messages(mode, os.path.join(work, "session.log"))
        try:
            facts = read_facts(environment["FACTS"])
        except (OSError, ValueError) as error:
            fail(f"{mode} session: {error}")
            continue
        if environment["DATABASE_FACTS"] == "1":
            database(facts, plan)
        mode_facts(mode, facts)

    # ========================================================================
    # Verdict
    # ========================================================================
    open_items = [(key, message) for key, message in failures
                  if key and any(fnmatch.fnmatchcase(key, row) for row in pending)]
    blocking = [(key, message) for key, message in failures if (key, message) not in open_items]
    for key, message in open_items:
        reason = next(pending[row] for row in pending if fnmatch.fnmatchcase(key, row))
        print(f"PENDING {message} ({key}: {reason})")
    for key, message in blocking:
        print(f"FAIL {message}")
    for row in pending:
        if row in ("router_drc", "routed_setup_slack", "routed_hold_slack") and \
           not any(fnmatch.fnmatchcase(key, row) for key, message in open_items):
            print(f"note: pending row {row} lists nothing that fails")
    print("check-routed:")
    for line in summary:
        print(f"  {line}")
    print(f"check-routed: {len(blocking)} failures, {len(open_items)} pending")
    sys.exit(1 if blocking else 0)


if __name__ == "__main__":
    main()

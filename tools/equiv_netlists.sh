#!/usr/bin/env bash
# ============================================================================
# equiv_netlists.sh : eqcheck of a routed netlist against a synthesized one
# ============================================================================
# usage: tools/equiv_netlists.sh GOLDEN_NETLIST NETLIST WORK_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GOLDEN_NETLIST NETLIST WORK_DIR" >&2
  exit 2
fi
golden=$(realpath "$1")
netlist=$(realpath "$2")
work=$3
tools_dir=$(dirname "$(realpath "$0")")

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for macro in fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46; do
  libs+=("$lib_dir/$macro.lib")
done

# ============================================================================
# Inputs
# ============================================================================
# The working folder must be a real path, with the inputs one folder below.
# Scan outputs leave both netlists, and fill, tap and decap cells the routed
# one.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
python3 "$tools_dir/equiv_netlist.py" "$golden" "$work/in/golden.v" --remove-port scan_out > "$work/netlist.log"
python3 "$tools_dir/equiv_netlist.py" "$netlist" "$work/in/sjc.v" --remove-port scan_out >> "$work/netlist.log"
cat "$work/netlist.log"

# ============================================================================
# Job
# ============================================================================
# Functional mode only: scan_en and test_mode are held low. The macros are
# compared at their pins.
lib_list=$(printf '"%s", ' "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ["in/golden.v", "in/sjc.v"]
verilog_design1_top: sjc
verilog_design2_top: sjc
liberty_files: [${lib_list%, }]
mode: replace
coarse_cells: true
clock: [clk, aclk, tck]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
clock_gates: as_enables
threads: 8
budget_wall_s: 900
report_json: report.json
log_file: eq.log
JOB

# ============================================================================
# Proof
# ============================================================================
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log | tail -1 || echo "equiv_netlists: no verdict in $work/run.log"
if [ "$status" -ne 0 ]; then
  exit "$status"
fi

# A pass must compare every point and drop no instance.
python3 - report.json <<'CHECK'
import json
import sys

report = json.load(open(sys.argv[1]))
problems = []
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    problems.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}")
if report["counted"]["instances_dropped"] != [0, 0]:
    problems.append(f"instances dropped {report['counted']['instances_dropped']}")
for design in report["designs"]:
    points = design["compare_points"]
    for key in ("one_sided", "open", "broken"):
        if points[key]:
            problems.append(f"{design['role']}: {points[key]} compare points {key}")
    skipped = sum(points["skipped"].values())
    if skipped:
        problems.append(f"{design['role']}: {skipped} compare points skipped")
if problems:
    sys.exit("equiv_netlists: " + "; ".join(problems))
print(f"compare points: {report['comparison']['compare_points_compared']}, wall {report['resources']['wall_s']:.0f} s")
CHECK

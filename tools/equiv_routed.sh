#!/usr/bin/env bash
# ============================================================================
# equiv_routed.sh : eqcheck of the routed netlist against the RTL
# ============================================================================
# usage: tools/equiv_routed.sh NETLIST HINTS_DIR WORK_DIR RTL_FILES...
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 NETLIST HINTS_DIR WORK_DIR RTL_FILES..." >&2
  exit 2
fi
netlist=$(realpath "$1")
hints=$(realpath "$2")
work=$3
shift 3
tools_dir=$(dirname "$(realpath "$0")")

rtl_files=()
for file in "$@"; do
  rtl_files+=("$(realpath "$file")")
done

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
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp -r "$hints" "$work/in/hints"

# Scan outputs leave both sides. Fill, tap and decap cells have no pins and
# no library model, so they are dropped from the copy.
python3 "$tools_dir/equiv_netlist.py" "$netlist" "$work/in/sjc.v" --remove-port scan_out > "$work/netlist.log"
cat "$work/netlist.log"

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top sjc "${lib_args[@]}" --remove-port scan_out --findings "$work/findings.txt" \
  -o "$work/in/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# ============================================================================
# Job
# ============================================================================
# Functional mode only: scan_en and test_mode are held low, which also
# holds the test enable of every clock gate.
lib_list=$(printf '"%s", ' "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/sjc.v', 'in/ref.v.boxes']
verilog_design1_top: sjc
verilog_design2_top: sjc
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, aclk, tck]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
clock_gates: as_enables
hints: ["in/hints"]
threads: 8
budget_wall_s: 600
report_json: report.json
log_file: eq.log
JOB

# ============================================================================
# Proof
# ============================================================================
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log | tail -1 || echo "equiv_routed: no verdict in $work/run.log"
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
    sys.exit("equiv_routed: " + "; ".join(problems))
print(f"compare points: {report['comparison']['compare_points_compared']}, wall {report['resources']['wall_s']:.0f} s")
CHECK

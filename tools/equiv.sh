#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a synthesized netlist against the RTL
# ============================================================================
# usage: tools/equiv.sh NETLIST HINTS_DIR WORK_DIR RTL_FILES...
set -euo pipefail

netlist=$1
hints=$2
work=$3
shift 3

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

# Inputs one folder below the working folder, which must be a real path
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/sjc.v"
cp -r "$hints" "$work/in/hints"

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top sjc "${lib_args[@]}" --findings "$work/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

lib_list=$(printf '"%s", ' "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ["in/ref.v", "in/sjc.v"]
verilog_design1_top: sjc
verilog_design2_top: sjc
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, aclk, tck]
control_rule: off
clock_gates: as_enables
hints: ["in/hints"]
threads: 8
budget_wall_s: 1500
report_json: report.json
log_file: eq.log
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
grep "Verdict" run.log | tail -1

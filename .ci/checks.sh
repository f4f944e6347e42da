#!/usr/bin/env bash
# ============================================================================
# checks.sh : the checks that continuous integration runs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ${name}"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- ${name}: pass"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "--- ${name}: FAIL"
  fi
}

# Specification and testbench
step "sign-off lock, design, bench, mutants and coverage" make bench
step "reference model checks" make model
step "test cases match the model" make -f tb/Makefile check-cases
step "four-state reset check" make -f tests/xcheck/Makefile
step "unit testbenches" make unit
step "one-lane top-level run" make lanes
step "top-level latency" make latency

# Layout through detailed routing
step "flow to placement" make place
step "equivalence of the synthesized netlist" make equiv
step "floorplan and scan targets" make check-floorplan
step "sign-off early checks on the placed layout" make early
step "flow to detailed routing" make detail
step "routed layout against the pending list" make check-routed
step "equivalence of the routed netlist" make equiv-routed
step "scan wiring share of the routed layout" make scan-wire
step "scan shift, BIST and reset simulations of the routed netlist" make netsim

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
test "${failed}" -eq 0

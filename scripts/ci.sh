#!/usr/bin/env bash
# CI steps: sign-off's function checks at both levels, the flow at full size as far as each
# level goes, early sign-off on the placed layouts, and the floorplan checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# $1 name, rest the command; a step passes only on exit 0
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED"
  fi
  tail -n 25 "build/ci/$name.log"
}

# signoff: a SIGNOFF OPEN or PARTIAL exits 0; FAIL and ERROR do not
step lock signoff lock
step function-l2_bank signoff run signoff/l2_bank.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/ci/signoff-l2_bank
step function-stronsay_l2 signoff run signoff/stronsay_l2.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/ci/signoff-stronsay_l2

# flow at full size: each level through detailed routing, its ECO and its final GDS, with the partition's views
step flow-l2_bank make --no-print-directory place-l2_bank final-l2_bank views-l2_bank
step gate-l2_bank python3 -B scripts/flow_gate.py l2_bank build/l2_bank/reports/final_summary.rpt \
  build/l2_bank/reports/route_check.rpt
step equivalence-l2_bank make --no-print-directory eq-l2_bank
step flow-stronsay_l2 make --no-print-directory place-stronsay_l2 cts-stronsay_l2 final-stronsay_l2
step gate-stronsay_l2-place python3 -B scripts/flow_gate.py stronsay_l2 build/stronsay_l2/reports/place_summary.rpt -
# The clock tree stage's slack, on placement parasitics, is what the global route, the ECO and the touch-up repair;
# the flow prints it, and the gates read the routed result. Router violations are those of the last re-route, and
# open nets those of the final database.
step gate-stronsay_l2-touchup-SS python3 -B scripts/flow_gate.py stronsay_l2 build/stronsay_l2/reports/touchup_func_SS.rpt \
  build/stronsay_l2/reports/route_check.rpt
step gate-stronsay_l2-touchup-FF python3 -B scripts/flow_gate.py stronsay_l2 build/stronsay_l2/reports/touchup_func_FF.rpt -
step equivalence-stronsay_l2 make --no-print-directory eq-stronsay_l2
step mutant-proofs make --no-print-directory mutant-proofs

# early sign-off on the placed layouts
step early-l2_bank signoff run signoff/l2_bank.toml --early build/l2_bank/placed.def --out build/ci/early-l2_bank
step early-stronsay_l2 signoff run signoff/stronsay_l2.toml --early build/stronsay_l2/placed.def --out build/ci/early-stronsay_l2

# floorplan and scan targets
step floorplan-l2_bank make --no-print-directory check-l2_bank
step floorplan-stronsay_l2 make --no-print-directory check-stronsay_l2

# the top's hand-off views and the pin order, each held to the layout
step views-stronsay_l2 make --no-print-directory views-stronsay_l2
step check-views-stronsay_l2 make --no-print-directory check-views-stronsay_l2
step pin-order make --no-print-directory check-pin-order

# own checks on what the flow left
step slvt-l2_bank make --no-print-directory check-slvt-l2_bank
step slvt-stronsay_l2 make --no-print-directory check-slvt-stronsay_l2
step utilization-l2_bank make --no-print-directory check-util-l2_bank
step clock-l2_bank make --no-print-directory check-clock-l2_bank
step scan-l2_bank make --no-print-directory check-scan-l2_bank
step scan-stronsay_l2 make --no-print-directory check-scan-stronsay_l2
step clock-stronsay_l2 make --no-print-directory check-clock-stronsay_l2
step channels make --no-print-directory check-channels
step flat make --no-print-directory check-flat
step crossing make --no-print-directory check-crossing
step clock-flat make --no-print-directory check-clock-flat
step power-sources make --no-print-directory check-power-sources
step reset-xcheck make --no-print-directory xcheck

# each own check above, seen to fail on a damaged copy of its input
step flat-fault make --no-print-directory check-flat-fault
step pin-order-fault make --no-print-directory check-pin-order-fault
step views-fault make --no-print-directory check-views-stronsay_l2-fault
step route-gate-fault make --no-print-directory check-route-gate-fault

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

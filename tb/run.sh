#!/usr/bin/env bash
# Builds the top-level testbench and runs its runs.
#
#   tb/run.sh [RUN ...]                 Verilator, every run or the runs named (opcodes, random-1, ...)
#   tb/run.sh --four-state [RUN ...]    the four-state simulator, whose command stands in FOUR_STATE_SIM
#
# FOUR_STATE_SIM holds the four-state simulator's command with the file list
# tb/files.f and the top stronsay_l2_tb, up to the plusargs; the make include in
# tools/ provides it. BUILD_DIR moves the build and the logs (default build/tb).
set -euo pipefail
cd "$(dirname "$0")/.."

four_state=0
if [ "${1:-}" = "--four-state" ]; then
  four_state=1
  shift
fi

build_dir=${BUILD_DIR:-build/tb}
period_ns=0.833

declare -A plusargs=(
  [opcodes]="+test=opcodes"
  [hazards]="+test=hazards"
  [resv]="+test=resv"
  [latency]="+test=latency"
  [hot_atomic]="+test=hot_atomic"
  [workload]="+test=workload"
  [backpressure]="+test=backpressure"
  [regs]="+test=regs"
  [resets]="+test=resets"
  [random-1]="+test=random +seed=1"
  [random-2]="+test=random +seed=2"
)
order=(opcodes hazards resv latency hot_atomic workload backpressure regs resets random-1 random-2)

if [ $# -gt 0 ]; then
  order=("$@")
fi
for name in "${order[@]}"; do
  if [ -z "${plusargs[$name]:-}" ]; then
    echo "unknown run $name; runs are: ${!plusargs[*]}"
    exit 2
  fi
done

# the file list must name every RTL file and simulation model
missing=0
for file in rtl/*.sv sim/*.v; do
  if ! grep -qx "$file" tb/files.f; then
    echo "tb/files.f does not list $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi

mkdir -p "$build_dir/logs"

if [ "$four_state" -eq 1 ]; then
  if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FOUR_STATE_SIM is not set, so the four-state runs cannot run"
    exit 1
  fi
  read -r -a simulate <<< "$FOUR_STATE_SIM"
  suffix=four_state
else
  start=$(date +%s)
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
      --top-module stronsay_l2_tb -f tb/files.f \
      --Mdir "$build_dir/verilator" -o stronsay_l2_tb > "$build_dir/logs/build.log" 2>&1; then
    tail -n 30 "$build_dir/logs/build.log"
    echo "build failed, see $build_dir/logs/build.log"
    exit 1
  fi
  echo "build: $(( $(date +%s) - start )) s"
  simulate=("$build_dir/verilator/stronsay_l2_tb")
  suffix=verilator
fi

failed=0
total_start=$(date +%s.%N)
for name in "${order[@]}"; do
  log="$build_dir/logs/$name.$suffix.log"
  read -r -a args <<< "${plusargs[$name]}"
  run_start=$(date +%s.%N)
  status=0
  "${simulate[@]}" "${args[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  # A run passes when the last line it printed itself is BENCH PASS and no
  # failure shows anywhere; the simulator's own closing lines start with "- ".
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  last=$(grep -vE '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1 || true)
  if [ "$last" = "BENCH PASS" ] && [ "$status" -eq 0 ] &&
      ! grep -qE 'BENCH FAIL|%Error|^ERROR' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  printf '%-14s %-5s %6.1f s  %s\n' "$name" "$result" "$seconds" "${verdict:-no BENCH line}"
  grep '^FIGURE' "$log" | sed 's/^/               /' || true
  if [ "$result" = FAIL ]; then
    grep -m 5 -E '^ERROR|%Error' "$log" | sed 's/^/               /' || true
  fi
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit "$failed"

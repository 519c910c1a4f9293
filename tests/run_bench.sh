#!/usr/bin/env bash
# Testbench runs in Verilator
#
# Usage: tests/run_bench.sh [RUN ...]   (from any folder; every run by default)

set -u
cd "$(dirname "$0")/.."

RUNS=(workload lanes tables drops underflow reset_core reset_fh reset_jesd reset_ring
      reset_all ring_reset_write regions)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi
PERIOD_NS=0.7407
BUILD=build/bench
mkdir -p "$BUILD/logs"

# build once
echo "building duc_tb"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module duc_tb -Mdir "$BUILD/obj_main" -j "$(nproc)" -o duc_tb \
    tb/duc_tb.sv rtl/*.v sim/macros/*.v sim/cells/*.v > "$BUILD/logs/build.log" 2>&1; then
  tail -20 "$BUILD/logs/build.log"
  echo "build failed"
  exit 1
fi

# run each case
failed=0
run_start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  log="$BUILD/logs/$run.log"
  begin=$(date +%s.%N)
  "$BUILD/obj_main/duc_tb" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ "$(tail -1 "$log")" = "BENCH PASS" ] || { [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; }; then
    printf "%-18s pass  %6.1f s\n" "$run" "$seconds"
  else
    printf "%-18s FAIL  %6.1f s  %s\n" "$run" "$seconds" "${last:-no verdict, see $log}"
    failed=1
  fi
  grep "^FIGURE" "$log" | sed 's/^/                   /'
done
total=$(echo "$(date +%s.%N) - $run_start" | bc)
printf "all runs: %.1f s of wall time\n" "$total"
exit $failed

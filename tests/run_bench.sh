#!/usr/bin/env bash
# Testbench runs in Verilator
#
# Usage: tests/run_bench.sh [--duc4] [RUN ...]   (from any folder; every run and listed
# miss by default, of duc or with --duc4 of the four-lane duc4)
# BENCH_BUILD sets the build folder, BENCH_RTL the RTL folder (for a copy of the RTL) and
# BENCH_JOBS the build jobs.

set -u
cd "$(dirname "$0")/.."

RUNS=(workload lanes tables drops underflow reset_core reset_fh reset_jesd reset_ring
      reset_all ring_reset_write regions)
BUILD=build/bench
DEFINES=()
NAME=duc_tb

# Runs beyond the sign-off bench, as NAME=CASE plus their own arguments
# east_latency holds the East timing figures that duc4's reset_jesd repeats, and
# restart_passed and drops_reset_fh hold the tries that reset_fh and drops repeat
# after a core reset.
declare -A EXTRA_ARGS=([workload_jesd_slow]="+test=workload +jesd_period_ns=8.138"
                       [east_latency]="+test=east_latency"
                       [restart_passed]="+test=restart_passed"
                       [drops_reset_fh]="+test=drops_reset_fh")

# Runs that fail on the RTL and are kept as listed misses (none at present)
MISSES=()

# duc4 reads its own cases from tests/cases/duc4
if [ "${1:-}" = "--duc4" ]; then
  shift
  BUILD=build/bench4
  DEFINES=(+define+DUC4)
  NAME="duc_tb for duc4"
  EXTRA_ARGS=([restart_passed]="+test=restart_passed" [drops_reset_fh]="+test=drops_reset_fh")
  MISSES=()
fi

BUILD=${BENCH_BUILD:-$BUILD}
RTL=${BENCH_RTL:-rtl}

if [ $# -gt 0 ]; then
  RUNS=("$@")
  MISSES=()
else
  RUNS+=("${!EXTRA_ARGS[@]}")
fi
PERIOD_NS=0.7407
mkdir -p "$BUILD/logs"

# build once
echo "building $NAME"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style "${DEFINES[@]}" \
    --top-module duc_tb -Mdir "$BUILD/obj_main" -j "${BENCH_JOBS:-$(nproc)}" -o duc_tb \
    tb/duc_tb.sv "$RTL"/*.v sim/macros/*.v sim/cells/*.v > "$BUILD/logs/build.log" 2>&1; then
  tail -20 "$BUILD/logs/build.log"
  echo "build failed"
  exit 1
fi

# run one case and print its verdict, return 0 on BENCH PASS
run_case() {
  local run=$1
  local log="$BUILD/logs/$run.log"
  local args="${EXTRA_ARGS[$run]:-+test=$run}"
  local begin seconds last
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj_main/duc_tb" $args "+period_ns=$PERIOD_NS" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  verdict_detail="$seconds|${last:-no verdict, see $log}"
  [ "$(tail -1 "$log")" = "BENCH PASS" ] || { [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; }
}

# run each case
failed=0
run_start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  if run_case "$run"; then
    printf "%-18s pass  %6.1f s\n" "$run" "${verdict_detail%%|*}"
  else
    printf "%-18s FAIL  %6.1f s  %s\n" "$run" "${verdict_detail%%|*}" "${verdict_detail#*|}"
    failed=1
  fi
  grep "^FIGURE" "$BUILD/logs/$run.log" | sed 's/^/                   /'
done

# A listed miss must still fail, so that a change to the RTL or the bench is seen
for run in "${MISSES[@]}"; do
  if run_case "$run"; then
    printf "%-18s FAIL  %6.1f s  listed miss passed, take it off the list\n" "$run" "${verdict_detail%%|*}"
    failed=1
  else
    printf "%-18s miss  %6.1f s  %s\n" "$run" "${verdict_detail%%|*}" "${verdict_detail#*|}"
  fi
done
total=$(echo "$(date +%s.%N) - $run_start" | bc)
printf "all runs: %.1f s of wall time\n" "$total"
exit $failed

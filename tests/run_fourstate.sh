#!/usr/bin/env bash
# Four-state testbench runs

set -u
cd "$(dirname "$0")/.."
root=$PWD

usage() {
  echo "usage: tests/run_fourstate.sh [--duc4] [--random-start SEED] [--selftest] [RUN ...]" >&2
  exit 2
}

RUNS=(workload lanes tables drops underflow reset_core reset_fh reset_jesd reset_ring
      reset_all ring_reset_write regions)
declare -A EXTRA_ARGS=([workload_jesd_slow]="test=workload jesd_period_ns=8.138"
                       [east_latency]="test=east_latency")
PERIOD_NS=0.7407

lanes=2
seed=1
random_start=0
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --duc4) lanes=4; shift ;;
    # Two states from a random start of the design, for comparison
    --random-start) [ $# -ge 2 ] || usage; random_start=1; seed="$2"; shift 2 ;;
    # Run reset_fh from a case without its first ramp words, which must end on an unknown
    --selftest) selftest=1; shift ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $random_start -eq 1 ] && [ $selftest -eq 1 ] && usage

if [ $lanes -eq 4 ]; then
  name=duc4
  build=build/bench4-fourstate
  defines=(--define DUC4)
  case_dir=tests/cases/duc4
  EXTRA_ARGS=()
else
  name=duc
  build=build/bench-fourstate
  defines=()
  case_dir=tests/cases
fi
build=${BENCH_BUILD:-$build}
rtl=$(cd "${BENCH_RTL:-rtl}" && pwd) || { echo "fourstate: FAIL no RTL folder ${BENCH_RTL:-rtl}"; exit 1; }
jobs=${BENCH_JOBS:-4}
limit_s=${BENCH_TIMEOUT_S:-900}
mode="four states from X"
tag=""
if [ $random_start -eq 1 ]; then
  mode="two states from random start $seed"
  tag="_random$seed"
fi

if [ $# -gt 0 ]; then
  RUNS=("$@")
else
  RUNS+=("${!EXTRA_ARGS[@]}")
fi
if [ $selftest -eq 1 ]; then
  RUNS=(reset_fh)
  tag="${tag}_selftest"
fi
mkdir -p "$build/logs" "$build/verdicts"
build=$(cd "$build" && pwd)

# List the sources
files="$build/files.f"
{
  echo "$root/tb/duc_tb.sv"
  ls "$rtl"/*.v "$root"/sim/cells/*.v "$root"/sim/macros/*.v
} > "$files" || { echo "fourstate: FAIL cannot list the sources"; exit 1; }

# Generate the bad case, which the testbench reads from its own case folder
run_root=$root
if [ $selftest -eq 1 ]; then
  run_root="$build/selftest"
  rm -rf "$run_root"
  mkdir -p "$run_root/$case_dir"
  echo "fourstate: writing reset_fh for $lanes lanes without its first ramp words"
  if ! python3 tests/cases/make_cases.py --lanes $lanes --only reset_fh --without-ramp-start \
      --out "$run_root/$case_dir" > "$build/logs/selftest_case.log" 2>&1; then
    cat "$build/logs/selftest_case.log"
    echo "fourstate: selftest FAIL, the case generator failed"
    exit 1
  fi
fi

# Run one case and write its verdict
run_case() {
  local run=$1
  local log="$build/logs/$run$tag.log"
  local verdict_file="$build/verdicts/$run$tag"
  local options=(--files "$files" --top duc_tb --seed "$seed" --log "$log")
  local args="${EXTRA_ARGS[$run]:-test=$run}"
  local word begin seconds status verdict last
  [ $random_start -eq 1 ] && options+=(--random-start "$name")
  for word in $args "period_ns=$PERIOD_NS"; do
    options+=(--plusarg "$word")
  done
  rm -f "$log"
  begin=$(date +%s.%N)
  (cd "$run_root" && timeout "$limit_s" "$root/tools/simulate.sh" "${options[@]}" ${defines[@]+"${defines[@]}"})
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -sE "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -sq "^BENCH FAIL" "$log"; then
    verdict=pass
  elif [ -n "$last" ] && [ "$last" != "BENCH PASS" ]; then
    verdict="FAIL  ${last#BENCH FAIL }"
  elif [ $status -eq 124 ]; then
    verdict="FAIL  no verdict after $limit_s s, see $log"
  else
    verdict="FAIL  no verdict (exit $status), see $log"
  fi
  printf "%-18s %s\n" "$run" "$verdict" > "$verdict_file"
  printf "fourstate: %-18s %6.1f s  %s\n" "$run" "$seconds" "$verdict"
}

# Run every case, a few at a time
echo "fourstate: ${#RUNS[@]} run(s) of $name, $mode, $jobs at a time, logs in $build/logs"
start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  rm -f "$build/verdicts/$run$tag"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_case "$run" &
done
wait

# Count the verdicts
passed=0
failed=0
for run in "${RUNS[@]}"; do
  verdict_file="$build/verdicts/$run$tag"
  if [ ! -s "$verdict_file" ]; then
    echo "fourstate: $run left no verdict"
    failed=$((failed + 1))
  elif grep -q " pass$" "$verdict_file"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf "fourstate: %d of %d run(s) passed in %.1f s\n" "$passed" "${#RUNS[@]}" "$total"

# Expect the case without ramp words to stop on an unknown East word
if [ $selftest -eq 1 ]; then
  if [ $failed -eq 1 ] && grep -q "jesd_data unknown" "$build/verdicts/reset_fh$tag"; then
    echo "fourstate: selftest pass, reset_fh without its ramp words failed on an unknown East word"
    exit 0
  fi
  echo "fourstate: selftest FAIL, reset_fh without its ramp words did not fail on an unknown East word"
  exit 1
fi

[ $failed -eq 0 ] && [ $passed -gt 0 ] || exit 1
exit 0

#!/usr/bin/env bash
# Divider phase after each reset

set -u
cd "$(dirname "$0")/.."

seeds="1 2 3 4 5"
shift_edges=0
selftest=0
top=duc
while [ $# -gt 0 ]; do
  case "$1" in
    --seeds) seeds="$2"; shift 2 ;;
    --shift) shift_edges="$2"; shift 2 ;;
    # Simulate duc4, which holds duc as u_duc
    --top) top="$2"; shift 2 ;;
    # Shift the expected phase by one edge and expect every run to fail
    --selftest) selftest=1; shift_edges=1; shift ;;
    *) echo "usage: checks/divider_phase.sh [--seeds \"1 2 3\"] [--shift EDGES] [--top duc|duc4] [--selftest]" >&2; exit 2 ;;
  esac
done

scenarios="core fh jesd ring all"
build=build/checks/divider
defines=()
case "$top" in
  duc) ;;
  duc4)
    build=build/checks/duc4/divider
    defines=(--define DUT_MODULE=duc4 --define DUT_CORE=dut.u_duc) ;;
  *) echo "divider_phase: FAIL unknown top $top"; exit 2 ;;
esac
mkdir -p "$build/logs"

# List the sources
files="$build/files.f"
{
  echo tests/divider_phase_tb.v
  ls rtl/*.v sim/macros/*.v sim/cells/*.v
} > "$files" || { echo "divider_phase: FAIL cannot list the sources"; exit 1; }

# Run every scenario from a random start, one run per seed
passed=0
failed=0
broken=0
for scenario in $scenarios; do
  for seed in $seeds; do
    log="$build/logs/${scenario}_${seed}_shift${shift_edges}.log"
    tools/simulate.sh --files "$files" --top divider_phase_tb --seed "$seed" --random-start duc \
      --define "DIVIDER_PHASE_SHIFT=$shift_edges" ${defines[@]+"${defines[@]}"} --plusarg "scenario=$scenario" --log "$log"
    status=$?
    if [ $status -eq 0 ] && grep -q "^DIVIDER PASS $scenario\$" "$log" && ! grep -q "^DIVIDER FAIL" "$log"; then
      verdict=pass
      passed=$((passed + 1))
    elif grep -q "^DIVIDER FAIL $scenario\$" "$log"; then
      verdict=FAIL
      failed=$((failed + 1))
    else
      verdict="FAIL (no verdict, exit $status)"
      broken=$((broken + 1))
    fi
    first=$(grep -m1 "first clk_div4 pulse" "$log" | sed 's/^divider: //')
    printf "divider_phase: %-5s seed %-3s %s  %s\n" "$scenario" "$seed" "$verdict" "$first"
    if [ "$verdict" != pass ]; then
      grep -m3 "divider: FAIL" "$log" | sed 's/^/    /'
    fi
  done
done

total=$((passed + failed + broken))
echo "divider_phase: $passed of $total runs passed, log in $build/logs"

# Expect the shifted phase to fail every run
if [ $selftest -eq 1 ]; then
  if [ $failed -eq $total ] && [ $total -gt 0 ]; then
    echo "divider_phase: selftest pass, the shifted phase failed every run"
    exit 0
  fi
  echo "divider_phase: selftest FAIL, $passed runs passed and $broken ended without a verdict"
  exit 1
fi

if [ $passed -eq $total ] && [ $total -gt 0 ]; then
  echo "divider_phase: PASS"
  exit 0
fi
echo "divider_phase: FAIL"
exit 1

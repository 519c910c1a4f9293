#!/usr/bin/env bash
# Four-state reset check

set -u
cd "$(dirname "$0")/.."

skip=none
selftest=0
top=duc
while [ $# -gt 0 ]; do
  case "$1" in
    --skip-reset) skip="$2"; shift 2 ;;
    # Simulate duc4, which holds duc as u_duc
    --top) top="$2"; shift 2 ;;
    # Leave rst_ring_n high and expect the testbench to fail the run
    --selftest) selftest=1; skip=ring; shift ;;
    *) echo "usage: checks/xprop.sh [--skip-reset core|fh|jesd|ring] [--top duc|duc4] [--selftest]" >&2; exit 2 ;;
  esac
done

build=build/checks/xprop
defines=()
case "$top" in
  duc) ;;
  duc4)
    build=build/checks/duc4/xprop
    defines=(--define DUT_MODULE=duc4) ;;
  *) echo "xprop: FAIL unknown top $top"; exit 2 ;;
esac
mkdir -p "$build"
log="$build/xprop_skip_$skip.log"
snapshot="$build/end_skip_$skip.vcd"
rm -f "$snapshot"

# List the sources
files="$build/files.f"
{
  echo tests/xprop_tb.v
  ls rtl/*.v sim/macros/*.v sim/cells/*.v
} > "$files" || { echo "xprop: FAIL cannot list the sources"; exit 1; }

# Run from X with every reset at its minimum
echo "xprop: four-state run, reset left out: $skip"
tools/simulate.sh --files "$files" --top xprop_tb --define "XPROP_SNAPSHOT=\"$snapshot\"" ${defines[@]+"${defines[@]}"} \
  --plusarg "skip_reset=$skip" --log "$log"
status=$?
grep "^xprop:" "$log" | sed 's/^xprop: /xprop:   /'

if [ $status -eq 0 ] && grep -q "^XPROP PASS$" "$log" && ! grep -q "^XPROP FAIL" "$log"; then
  verdict=pass
elif grep -q "^XPROP FAIL" "$log"; then
  verdict=fail
else
  verdict=broken
  echo "xprop: FAIL no verdict from the testbench (exit $status), see $log"
fi

# Count the registers still unknown
if [ "$verdict" != broken ]; then
  if ! python3 checks/vcd_unknowns.py "$snapshot"; then
    verdict=broken
  fi
fi

if [ $selftest -eq 1 ]; then
  if [ "$verdict" = fail ]; then
    echo "xprop: selftest pass, the run without rst_ring_n failed"
    exit 0
  fi
  echo "xprop: selftest FAIL, the run without rst_ring_n ended as $verdict"
  exit 1
fi

if [ "$verdict" = pass ]; then
  echo "xprop: PASS"
  exit 0
fi
echo "xprop: FAIL"
exit 1

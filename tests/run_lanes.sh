#!/usr/bin/env bash
# Lane-count runs (NUM_LANES 4 and 5) in Verilator
set -u
cd "$(dirname "$0")/.."

BUILD=build/bench
mkdir -p "$BUILD/logs"

# build
echo "building duc_lanes_tb"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module duc_lanes_tb -Mdir "$BUILD/obj_lanes" -j "$(nproc)" -o duc_lanes_tb \
    tests/duc_lanes_tb.sv rtl/*.v sim/macros/*.v sim/cells/*.v > "$BUILD/logs/build_lanes.log" 2>&1; then
  tail -20 "$BUILD/logs/build_lanes.log"
  echo "build failed"
  exit 1
fi

# run both lane counts at once
log="$BUILD/logs/lanes_4_5.log"
"$BUILD/obj_lanes/duc_lanes_tb" > "$log" 2>&1
grep -E "lanes [0-9]+:" "$log"
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
  echo "lane-count runs: pass"
  exit 0
fi
echo "lane-count runs: FAIL, see $log"
exit 1

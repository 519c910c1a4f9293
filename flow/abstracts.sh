#!/usr/bin/env bash
# Run-time macro abstracts
set -euo pipefail

out_dir=${1:?output folder}
source_lef=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef/fakeregfile_128x64.lef
target_lef=$out_dir/fakeregfile_128x64.lef

# Extend the input buffer's M4 obstruction to its pin edge
# The kit's view leaves M4 open for 0.1 um inside the pin edge, where its
# supply strips start 24 nm beyond the pins, so the router's pin wires reach
# into that gap and meet the strips. The kit's fakeram views block M4 up to
# the edge, and this copy does the same. Pins, supplies and size are kept.
old='    RECT 0.1 0 8.260 33.600 ;'
new='    RECT 0 0 8.360 33.600 ;'
[[ -s $source_lef ]] || { echo "abstracts: FAIL no view at $source_lef"; exit 1; }
count=$(grep -cxF -- "$old" "$source_lef" || true)
if [[ $count != 1 ]]; then
  echo "abstracts: FAIL expected one M4 obstruction '$old' in $source_lef, found $count"
  exit 1
fi
mkdir -p "$out_dir"
awk -v old="$old" -v new="$new" '$0 == old { print new; next } { print }' "$source_lef" > "$target_lef.new"
mv "$target_lef.new" "$target_lef"
echo "abstracts: wrote $target_lef"

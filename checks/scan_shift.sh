#!/usr/bin/env bash
# Scan shift simulation of the netlist

set -u
cd "$(dirname "$0")/.."
root="$PWD"
: "${VERILATOR:=verilator}"

layout=build/place/duc.odb
netlist=""
report=build/place/work/scan_chains.txt
tag=""
work=""
jobs=$(nproc)
seed=1
selftest=0
broken_chain=7
top=duc
block=()
usage() {
  echo "usage: checks/scan_shift.sh [--layout DB.odb | --netlist NETLIST.v] [--report CHAINS.txt]" \
       "[--top duc|duc4 --block MODULE NETLIST.v|DB.odb CHAINS.txt] [--work DIR | --tag NAME] [--jobs N]" \
       "[--seed N] [--selftest [--chain N]]" >&2
  exit 2
}
while [ $# -gt 0 ]; do
  case "$1" in
    --layout) layout="$2"; netlist=""; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    --report) report="$2"; shift 2 ;;
    # The run's own build folder, which no other run may share
    --work) work="$2"; shift 2 ;;
    --tag) tag="$2"; shift 2 ;;
    # Compile jobs of the simulation's build
    --jobs) jobs="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    # Swap two scan connections of one chain in a copy and expect that chain to fail
    --selftest) selftest=1; shift ;;
    --chain) broken_chain="$2"; shift 2 ;;
    # Simulate duc4, whose chains run through a hardened block's own chains
    --top) top="$2"; shift 2 ;;
    --block) [ $# -ge 4 ] || usage; block=("$2" "$3" "$4"); shift 4 ;;
    *) usage ;;
  esac
done

if [ -z "$tag" ]; then
  if [ -n "$netlist" ]; then
    tag=$(basename "$(dirname "$netlist")")
  else
    tag=$(basename "$(dirname "$layout")")
  fi
  [ $selftest -eq 1 ] && tag="selftest_$tag"
  [ "$top" != duc ] && tag="${top}_$tag"
fi
fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$root/$1" ;;
  esac
}
[ "$top" != duc ] && [ ${#block[@]} -eq 0 ] && fail "$top needs its block (--block)"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "--jobs takes a count, not '$jobs'"

# Take the folder of this run, and wait while another run holds it
[ -z "$work" ] && work="build/scansim/$tag"
mkdir -p "$work" || fail "cannot make the build folder $work"
exec 9> "$work/lock"
if ! flock -n 9; then
  echo "scan_shift: waiting for the run that holds $work"
  flock -w "${SCAN_LOCK_WAIT_S:-3600}" 9 || fail "another run still holds $work"
fi
echo "scan_shift: building in $work"

[ -r "$report" ] || fail "cannot read the chain report $report"

# Write the cell models from the Liberty files
cells="$work/cells.v"
if [ ! -s "$cells" ]; then
  echo "scan_shift: writing cell models from Liberty into $cells"
  rm -f "$cells"
  tools/scan_views.sh models "$cells.new" > "$work/cells.log" 2>&1 && mv "$cells.new" "$cells" \
    || { tail -5 "$work/cells.log"; fail "no cell models, see $work/cells.log"; }
fi

# Write the netlist of the layout, or take the one given
if [ -z "$netlist" ]; then
  [ -r "$layout" ] || fail "cannot read the layout $layout"
  echo "scan_shift: writing the netlist of $layout"
  netlist="$work/$top.v"
  tools/scan_views.sh netlist "$layout" "$netlist" > "$work/netlist.log" 2>&1 \
    || { tail -5 "$work/netlist.log"; fail "no netlist, see $work/netlist.log"; }
fi
[ -r "$netlist" ] || fail "cannot read the netlist $netlist"
echo "scan_shift: netlist $netlist, chain report $report"
models=("$cells" sim/cells/ICG*.v sim/macros/*.v)

# Take the block's netlist, written from its layout when an .odb is given
netlists=("$netlist")
block_trace=()
block_break=()
if [ ${#block[@]} -gt 0 ]; then
  block_netlist="${block[1]}"
  block_report="${block[2]}"
  [ -r "$block_report" ] || fail "cannot read the chain report $block_report of ${block[0]}"
  if [ "${block_netlist##*.}" = odb ]; then
    [ -r "$block_netlist" ] || fail "cannot read the layout $block_netlist"
    echo "scan_shift: writing the netlist of $block_netlist"
    tools/scan_views.sh netlist "$block_netlist" "$work/${block[0]}.v" > "$work/block_netlist.log" 2>&1 \
      || { tail -5 "$work/block_netlist.log"; fail "no netlist, see $work/block_netlist.log"; }
    block_netlist="$work/${block[0]}.v"
  fi
  [ -r "$block_netlist" ] || fail "cannot read the netlist $block_netlist"
  echo "scan_shift: block ${block[0]}, netlist $block_netlist, chain report $block_report"
  netlists+=("$block_netlist")
  block_trace=(--block "${block[0]}" "$block_netlist" "$block_report")
  block_break=(--block "${block[0]}" "$block_netlist")
fi

# Break one chain in a copy for the selftest
if [ $selftest -eq 1 ]; then
  broken="$work/duc_broken.v"
  python3 checks/scan_chains.py break "$netlist" "$broken" --chain "$broken_chain" --cells "${models[@]}" \
    ${block_break[@]+"${block_break[@]}"} || fail "cannot break chain $broken_chain"
  netlist="$broken"
  netlists[0]="$broken"
fi

# Give an empty model to each cell without pins, such as the tap cells
stubs="$work/stubs.v"
grep -hoE '^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(\);' "${netlists[@]}" | awk '{print $1}' | sort -u \
  | while read -r cell; do
      grep -q "^module $cell\b" "${models[@]}" || echo "module $cell; endmodule"
    done > "$stubs"

# Count each chain in the netlist and write the lengths that the report gives
lengths="$work/lengths.txt"
if [ ${#block[@]} -gt 0 ]; then
  python3 checks/scan_chains.py lengths "$report" "$lengths" "${block_trace[@]}" > "$work/lengths.log" 2>&1
  lengths_status=$?
  sed 's/^scan_chains: /scan_shift: /' "$work/lengths.log"
  [ $lengths_status -eq 0 ] || fail "no chain lengths from the reports"
else
  awk 'NF == 4 && $1 ~ /^[0-9]+$/ { length_of[$1] = $3 }
       END { for (chain = 0; chain < 16; chain++) printf "%s ", (chain in length_of ? length_of[chain] : -1); print "" }' \
    "$report" > "$lengths"
fi
echo "scan_shift: tracing the chains in the netlist"
python3 checks/scan_chains.py trace "$netlist" "$report" --cells "${models[@]}" ${block_trace[@]+"${block_trace[@]}"} \
  > "$work/trace.log" 2>&1
trace_status=$?
sed 's/^scan_chains: /scan_shift:   /' "$work/trace.log"

# Build the simulation, again only when an input changed
sources=("$root/tests/scan_shift_tb.sv")
for file in "${netlists[@]}"; do
  sources+=("$(absolute "$file")")
done
defines=()
[ "$top" != duc ] && defines=("+define+DUT_MODULE=$top")
for file in "${models[@]}" "$stubs"; do
  sources+=("$(absolute "$file")")
done
binary="$work/obj/Vscan_shift_tb"
sha256sum "${sources[@]}" > "$work/inputs.new"
if [ -x "$binary" ] && cmp -s "$work/inputs.new" "$work/inputs.sha"; then
  echo "scan_shift: simulation up to date in $work/obj"
else
  echo "scan_shift: building the simulation with Verilator (about 3 minutes), $jobs jobs, log in $work/build.log"
  rm -f "$work/inputs.sha"
  # Keep the build out of a calling make's job slots, which ran its compiles
  # one at a time in CI
  env -u MAKEFLAGS -u MFLAGS "$VERILATOR" --binary --timing -j "$jobs" --top-module scan_shift_tb ${defines[@]+"${defines[@]}"} \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
    -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "Verilator build failed, see $work/build.log"; }
  mv "$work/inputs.new" "$work/inputs.sha"
fi

# Shift the pattern through every chain, from a random start state
log="$work/sim.log"
echo "scan_shift: shifting, seed $seed, log in $log"
"$binary" +verilator+rand+reset+2 "+verilator+seed+$seed" "+lengths=$(absolute "$lengths")" 2>&1 \
  | tee "$log" | grep --line-buffered '^scan_shift: '
sim_status=${PIPESTATUS[0]}

if grep -q '^SCAN SHIFT PASS$' "$log" && [ "$sim_status" -eq 0 ]; then
  verdict=pass
elif grep -q '^SCAN SHIFT FAIL' "$log"; then
  verdict=fail
else
  verdict=broken
  echo "scan_shift: no verdict from the simulation (exit $sim_status), see $log"
fi

if [ $selftest -eq 1 ]; then
  others=$(grep -c '^scan_shift: chain .*: PASS$' "$log")
  if [ "$verdict" != fail ] || ! grep -q "^scan_shift: chain $broken_chain FAIL" "$log" || [ "$others" -ne 15 ]; then
    echo "scan_shift: selftest FAIL, the run with chain $broken_chain broken ended as $verdict ($others chains passed)"
    exit 1
  fi
  echo "scan_shift: selftest pass, the broken chain $broken_chain failed and the other 15 passed"

  # Rerun with one intact chain reported one flop longer than it is
  wrong=$(( (broken_chain + 1) % 16 ))
  awk -v chain="$wrong" '{ $(chain + 1) += 1; print }' "$lengths" > "$work/lengths_wrong.txt"
  echo "scan_shift: selftest, chain $wrong reported one flop too long"
  "$binary" +verilator+rand+reset+2 "+verilator+seed+$seed" "+lengths=$(absolute "$work/lengths_wrong.txt")" \
    > "$work/sim_wrong.log" 2>&1
  if grep -q '^SCAN SHIFT FAIL' "$work/sim_wrong.log" \
     && grep -q "^scan_shift: chain $wrong FAIL length" "$work/sim_wrong.log"; then
    echo "scan_shift: selftest pass, $(grep -m1 "^scan_shift: chain $wrong FAIL" "$work/sim_wrong.log" | sed 's/^scan_shift: //')"
    exit 0
  fi
  echo "scan_shift: selftest FAIL, a wrong length of chain $wrong was not caught, see $work/sim_wrong.log"
  exit 1
fi

if [ "$verdict" = pass ] && [ $trace_status -eq 0 ]; then
  echo "scan_shift: PASS 16 chains"
  exit 0
fi
[ $trace_status -ne 0 ] && echo "scan_shift: the netlist trace failed, see $work/trace.log"
echo "scan_shift: FAIL"
exit 1

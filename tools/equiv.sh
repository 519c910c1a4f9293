#!/usr/bin/env bash
# Equivalence check of a level
set -euo pipefail

netlist=${1:?netlist}
stages=${2:?stages folder}
out_dir=${3:?output folder}
EQCHECK=${EQCHECK:-eqcheck}
GATESYN=${GATESYN:-gatesyn}
THREADS=${THREADS:-8}
BUDGET_S=${BUDGET_S:-3600}
top=${EQUIV_TOP:-duc}
clocks=${EQUIV_CLOCKS:-clk_core clk_fh clk_jesd clk_ring}
resets=${EQUIV_RESETS:-rst_core_n rst_fh_n rst_jesd_n rst_ring_n}
boxes=${EQUIV_BOXES:-}

fail() {
  echo "equiv: FAIL: $*"
  exit 1
}

# Check the inputs
[[ -s $netlist ]] || fail "no netlist at $netlist"
[[ -s $stages/hints.lec ]] || fail "no synthesis stages in $stages"
for command in $EQCHECK $GATESYN tclsh python3; do
  command -v $command > /dev/null || fail "$command not found"
done

# Make the run folder
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
mkdir -p "$out_dir"
run_dir=$(realpath "$out_dir")/run
rm -rf "$run_dir"
mkdir -p "$run_dir/in/lib"
echo "equiv: netlist $(realpath "$netlist"), run folder $run_dir"

# Unpack the libraries
liberty_files=$(echo 'source flow/libraries.tcl; puts [join $liberty_files \n]' | tclsh)
lib_names=()
for file in $liberty_files; do
  name=$(basename "$file" .gz)
  if [[ $file == *.gz ]]; then
    gzip -dc "$file" > "$run_dir/in/lib/$name"
  else
    cp "$file" "$run_dir/in/lib/$name"
  fi
  lib_names+=("in/lib/$name")
done
echo "equiv: ${#lib_names[@]} libraries"

# Detect the scan chains
# The stitched chains drive scan_out from the flops, where the RTL ties it to
# 0, so with scan in the port is taken off both designs.
if grep -Eq '^\s*SDF[A-Za-z0-9_]+\s' "$netlist"; then
  scan=1
  echo "equiv: scan flops found, scan_out is left out of the check"
else
  scan=0
  echo "equiv: no scan flops, scan_out is checked"
fi

# Write the reference
ref_options=(--top $top --threads "$THREADS" -o "$run_dir/in/ref.v" --findings "$run_dir/in/ref.findings")
for name in "${lib_names[@]}"; do
  ref_options+=(--lib "$run_dir/$name")
done
if (( scan )); then
  ref_options+=(--remove-port scan_out)
fi
for box in $boxes; do
  ref_options+=(--blackbox "$box")
done
echo "equiv: writing the reference"
$GATESYN ref "${ref_options[@]}" rtl/*.v > "$run_dir/ref.log" 2>&1 || {
  tail -20 "$run_dir/ref.log"
  fail "reference not written"
}

# Read the findings
# An x of the reference (an index past the end of an array, say) lets any
# value of the netlist pass there, as simulation gives x and synthesis is free.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$run_dir/in/ref.findings"; then
  golden_x=dont_care
fi
if grep -q '^stop' "$run_dir/in/ref.findings"; then
  fail "reference refused, see $run_dir/in/ref.findings"
fi
echo "equiv: reference findings by kind:"
awk '{print $1}' "$run_dir/in/ref.findings" | sort | uniq -c | sed 's/^/  /'
echo "equiv: golden_x $golden_x"

# Copy the netlist
if (( scan )); then
  python3 - "$netlist" "$run_dir/in/net.v" $top scan_out <<'EOF'
import re, sys

source, target, top, port = sys.argv[1:]
text = open(source).read()
header = re.search(r'\bmodule\s+' + top + r'\s*\((.*?)\);', text, re.S)
ports = [name.strip() for name in header.group(1).split(',')]
if port not in ports:
    sys.exit(f'{port} is not a port of {top}')
ports.remove(port)
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]

# Keep the port as a wire, so the chain ends stay connected
declaration = re.compile(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?' + port + r'\s*;)', re.M)
text, count = declaration.subn(r'\1wire\2', text, count=1)
if count != 1:
    sys.exit(f'no output declaration of {port}')
open(target, 'w').write(text)
EOF
else
  cp "$netlist" "$run_dir/in/net.v"
fi

# Copy the hints
# The mapped stage is the synthesized netlist beside the stages folder.
cp -r "$stages" "$run_dir/in/stages"
if [[ ! -e $run_dir/in/stages/mapped.v && -s $stages/../$top.v ]]; then
  cp "$stages/../$top.v" "$run_dir/in/stages/mapped.v"
fi

# Give the hints the black boxes
# The stages instantiate hardened blocks that they never define, and a
# stage that fails to read is left out of the ladder.
if [[ -n $boxes ]]; then
  for stage in "$run_dir"/in/stages/*.v; do
    cat "$run_dir/in/ref.v.boxes" >> "$stage"
  done
fi

# Write the job
lib_list=$(printf "'%s', " "${lib_names[@]}")
cat > "$run_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(echo $clocks | sed 's/ /, /g')]
control_rule: off
reset: {$(for name in $resets; do printf '%s: 0, ' $name; done | sed 's/, $//')}
reset_cycles: 4
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

# Run the check
echo "equiv: eqcheck on $THREADS threads, budget ${BUDGET_S} s"
start=$(date +%s)
set +e
(cd "$run_dir" && $EQCHECK --config job.yaml) 2>&1 | tee "$run_dir/eqcheck.out"
status=${PIPESTATUS[0]}
set -e
elapsed=$(( $(date +%s) - start ))

# Judge the verdict
case $status in
  0) echo "equiv: PASS, equivalent in ${elapsed} s" ;;
  1) echo "equiv: FAIL, not equivalent (${elapsed} s)" ;;
  2) echo "equiv: FAIL, no answer within the budget (${elapsed} s)" ;;
  *) echo "equiv: FAIL, eqcheck exit $status (${elapsed} s)" ;;
esac
exit $status

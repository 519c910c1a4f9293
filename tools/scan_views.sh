#!/usr/bin/env bash
# Simulation views for the scan shift check

set -u
: "${GATESYN:=gatesyn}"
: "${LAYPNR:=laypnr}"
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tools/scan_views.sh models OUT.v | netlist LAYOUT.odb OUT.v" >&2
  exit 2
}

case "${1:-}" in
  # Write zero-delay cell models from the SS Liberty of every Vt
  models)
    [ $# -eq 2 ] || usage
    out="$2"
    mkdir -p "$(dirname "$out")"
    libs=()
    while read -r file; do
      libs+=(--lib "$file")
    done < <(tclsh <<'TCL'
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/libraries.tcl
foreach file $liberty_files {
  if {![string match *fake* [file tail $file]]} { puts $file }
}
TCL
)
    [ ${#libs[@]} -gt 0 ] || { echo "scan_views: no Liberty files" >&2; exit 1; }
    "$GATESYN" models "${libs[@]}" -o "$out"
    ;;
  # Write the gate-level netlist of a layout
  netlist)
    [ $# -eq 3 ] || usage
    layout="$2"
    out="$3"
    mkdir -p "$(dirname "$out")"
    script="$(dirname "$out")/write_netlist.tcl"
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$layout" "$out" > "$script"
    "$LAYPNR" -no_init -exit "$script"
    ;;
  *) usage ;;
esac

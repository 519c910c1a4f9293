# Flow gate on the routed layout
source checks/layout_common.tcl

set tag flow_gate
set block [load_layout $tag [check_setting CHECK_DB]]
set failures 0

proc gate_fail {message} {
  global tag failures
  puts "$tag: FAIL $message"
  incr failures
}

# Read the timing views and the layout SDC, catching what matches nothing
global liberty_files
foreach file [concat $liberty_files [check_setting CHECK_EXTRA_LIBERTY]] {
  read_liberty $file
}
set sdc [check_setting CHECK_SDC constraints/func.sdc]
# Count port budgets from the built tree, as the layout stages do
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc} sdc_message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_error} {
  gate_fail "the SDC $sdc did not read: $sdc_message"
}
set unmatched [regexp -all -line {^\[?WARNING.*(not found|matches nothing|no objects)} $sdc_log]
if {$unmatched > 0} {
  gate_fail "$unmatched constraints of $sdc match nothing"
}

# Check the placement, macros included
if {[catch {check_placement -verbose} placement_message]} {
  gate_fail "check_placement: $placement_message"
} else {
  puts "$tag: placement legal"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    gate_fail "macro [$inst getName] lies outside the core"
  }
  if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
    gate_fail "macro [$inst getName] has orientation [$inst getOrient]"
  }
}

# Check every supply pin is connected
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "$tag: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supply > 0} {
  gate_fail "$open_supply supply pins are not connected"
} else {
  puts "$tag: every supply pin connected"
}

# Check every signal net is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] >= 0} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  gate_fail "$unrouted signal nets have no route"
} else {
  puts "$tag: every signal net routed"
}

# Stop before extraction when wires are missing
# Extraction refuses an open layout, so timing is not judged and the gate fails.
if {$failures > 0} {
  puts "$tag: FAIL $failures findings, timing not judged"
  exit 1
}

# Read or extract the parasitics
set spef [check_setting CHECK_SPEF]
if {$spef ne ""} {
  read_spef $spef
} else {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[check_setting GATE_EXTRACT_OPTIONS]
}
set_propagated_clock [all_clocks]

# Count unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_log [sta::redirect_string_end]
# Leave out inputs that drive nothing, such as a reserved tag bit, whose
# budget counts from a reference pin that they never reach
set unconstrained {}
foreach name [regexp -all -inline -line {^\s+\S+} $setup_log] {
  set name [string trim $name]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] == 0} {
    puts "$tag: input $name drives nothing and is not judged"
    continue
  }
  lappend unconstrained $name
}
if {[llength $unconstrained] > 0} {
  puts $setup_log
  gate_fail "[llength $unconstrained] unconstrained endpoints reported, first [lindex $unconstrained 0]"
} elseif {[regexp -nocase {unconstrained} $setup_log] && ![regexp -line {^\s+\S+} $setup_log]} {
  puts $setup_log
  gate_fail "unconstrained endpoints reported without names"
} else {
  puts "$tag: no unconstrained endpoint"
}

# Report the worst slack of each clock
# A negative slack fails unless signoff/pending lists the slack check.
set pending_slack 0
if {[file readable signoff/pending]} {
  set pending [open signoff/pending]
  set pending_slack [regexp -line "^[check_setting CHECK_LEVEL duc]:slack" [read $pending]]
  close $pending
}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "%s: %s worst setup slack %.1f ps" $tag $name $slack]
  if {$slack < 0 && !$pending_slack} {
    gate_fail "$name has negative slack and signoff/pending lists no slack item"
  }
}

if {$failures > 0} {
  puts "$tag: FAIL $failures findings"
  exit 1
}
puts "$tag: PASS"

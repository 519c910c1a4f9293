# Flow gate on the routed layout
source checks/layout_common.tcl

set tag flow_gate
set start [clock seconds]
set failures 0

proc gate_fail {message} {
  global tag failures
  puts "$tag: FAIL $message"
  incr failures
}

# Pick the session
# Each session times one mode at one corner, because a generated clock's
# latency mixes corners when several are loaded together. Setup is judged at
# SS and hold at FF, as sign-off judges them, and both are reported.
set level [check_setting CHECK_LEVEL duc]
set mode [check_setting CHECK_MODE func]
set corner [string toupper [check_setting CHECK_CORNER ss]]
set structure [expr {[check_setting CHECK_STRUCTURE 0] ne "0"}]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  check_fail $tag "unknown mode '$mode' or corner '$corner'"
}
set judged [dict get {SS setup FF hold} $corner]
puts "$tag: $level, mode $mode, corner $corner, judging $judged"

# Read the corner's timing views
# A hardened block's view must be the one of the session's mode and corner.
global liberty_files
foreach file $liberty_files {
  set file [string map [list _SS_ _${corner}_] $file]
  if {![file readable $file]} {
    check_fail $tag "cannot read the Liberty file $file"
  }
  read_liberty $file
}
foreach file [check_setting CHECK_EXTRA_LIBERTY] {
  if {![file readable $file]} {
    check_fail $tag "cannot read the block view $file"
  }
  if {[regexp {_(func|shift)_(ss|ff)\.lib$} $file -> view_mode view_corner]
      && ($view_mode ne $mode || [string toupper $view_corner] ne $corner)} {
    check_fail $tag "block view $file does not match mode $mode at $corner"
  }
  read_liberty $file
  puts "$tag: block view $file"
}
set block [load_layout $tag [check_setting CHECK_DB]]

# Check the placement, macros included
if {$structure} {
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
}

# Read or extract the parasitics
# The FF session extracts with the same rules as the SS one, because ASAP7
# has one set of RC rules and the finish stage writes that one extraction
# under both names. A SPEF given in CHECK_SPEF serves every session.
set spef [check_setting CHECK_SPEF]
if {$spef ne ""} {
  if {![file readable $spef]} {
    check_fail $tag "cannot read the SPEF '$spef'"
  }
  read_spef $spef
  puts "$tag: parasitics $spef"
} else {
  # Hand the extraction to the timer
  # Without -for_timing the extraction stays with the extractor, and the
  # timer would see no wire at all.
  global platform
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing \
                {*}[check_setting GATE_EXTRACT_OPTIONS]} message]} {
    check_fail $tag "extraction failed: $message"
  }
  puts "$tag: parasitics extracted with $platform/rcx_patterns.rules"
}

# Check every loaded driver has its parasitics
check_annotation $tag

# Read the mode SDC, catching what matches nothing
# The port budgets count from the extracted clock arrivals, so the
# constraints come after the parasitics.
set sdc [check_setting CHECK_SDC constraints/$mode.sdc]
if {![file readable $sdc]} {
  check_fail $tag "cannot read the SDC '$sdc'"
}
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc} sdc_message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_error} {
  check_fail $tag "the SDC $sdc did not read: $sdc_message"
}
set unmatched [regexp -all -line {^\[?WARNING.*(not found|matches nothing|no objects)} $sdc_log]
if {$unmatched > 0} {
  gate_fail "$unmatched constraints of $sdc match nothing"
}
puts "$tag: constraints $sdc"
set_propagated_clock [all_clocks]

# Count unconstrained endpoints
if {$structure} {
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
}

# Find the pending slack rows of the level
# A row keyed LEVEL:slack covers every slack item, and a row keyed like
# LEVEL:slack:hold/func/FF covers that item alone.
set pending_file [check_setting CHECK_PENDING signoff/pending]
set pending_text ""
if {[file readable $pending_file]} {
  set channel [open $pending_file]
  set pending_text [read $channel]
  close $channel
}
proc pending_lists {check} {
  global level mode corner pending_text
  foreach key [list $level:slack $level:slack:$check/$mode/$corner] {
    foreach line [split $pending_text \n] {
      if {[lindex [split [string trim $line] " \t"] 0] eq $key} {
        return $key
      }
    }
  }
  return ""
}

# Report the worst setup and hold slack of each clock
# Each clock takes every path that it captures, recovery and removal and the
# bounded crossings included, and a path that no clock captures is reported
# on a line of its own. A negative judged slack fails unless signoff/pending
# lists its item.
proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      check_fail $::tag "cannot read a slack: '$slack'"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc judge {name check slack} {
  global tag mode corner judged level pending_file
  if {$slack eq "" || $slack >= 0 || $check ne $judged} {
    return
  }
  set key [pending_lists $check]
  if {$key eq ""} {
    gate_fail "$name $check [format %.1f $slack] ps at $mode $corner, and $pending_file lists no $level:slack:$check/$mode/$corner item"
  } else {
    puts "$tag: $name $check [format %.1f $slack] ps at $mode $corner is listed in $pending_file ($key)"
  }
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return [format %8s -]
  }
  return [format %8.1f $slack]
}

set reported 0
set names {}
foreach check {setup hold} {
  set clock_worst($check) ""
}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  lappend names $name
  set line [format "%s: %-5s %s %-13s" $tag $mode $corner $name]
  foreach check {setup hold} delay {max min} {
    set slack [worst_slack [find_timing_paths -path_delay $delay -to $clock -sort_by_slack -group_path_count 1]]
    append line " $check [slack_text $slack]"
    if {$slack ne ""} {
      incr reported
      if {$clock_worst($check) eq "" || $slack < $clock_worst($check)} {
        set clock_worst($check) $slack
      }
    }
    set result($name,$check) $slack
  }
  puts "$line ps"
}
if {$reported == 0} {
  check_fail $tag "no clock has a timed path in mode $mode at $corner"
}
set line [format "%s: %-5s %s %-13s" $tag $mode $corner unclocked]
set unclocked 0
foreach check {setup hold} delay {max min} {
  set slack [worst_slack [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]]
  if {$slack ne "" && ($clock_worst($check) eq "" || $slack < $clock_worst($check) - 0.05)} {
    set unclocked 1
    set result(unclocked,$check) $slack
  } else {
    set result(unclocked,$check) ""
  }
  append line " $check [slack_text $result(unclocked,$check)]"
}
if {$unclocked} {
  puts "$line ps"
}
foreach name [concat $names unclocked] {
  foreach check {setup hold} {
    judge $name $check $result($name,$check)
  }
}

puts "$tag: $mode $corner took [expr {[clock seconds] - $start}] s"
if {$failures > 0} {
  puts "$tag: FAIL $failures findings"
  exit 1
}
puts "$tag: PASS"

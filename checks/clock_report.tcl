# Clock insertion and skew by domain
source checks/layout_common.tcl
set tag clock_report

# Limits in ps, scaled by CHECK_LIMIT_SCALE for the negative test
set scale [check_setting CHECK_LIMIT_SCALE 1.0]
set skew_limit [expr {60.0 * $scale}]
array set insertion_limit [list clk_core [expr {380.0 * $scale}] clk_div2 [expr {450.0 * $scale}] \
  clk_div4 [expr {450.0 * $scale}]]
set domains {clk_core clk_div2 clk_div4 clk_fh clk_jesd clk_ring}
set core_domains {clk_core clk_div2 clk_div4}
set late_derate 1.05
set early_derate 0.95

# Arrival window of the core-derived sinks, moved by CHECK_TARGET_PS for the negative test
set target [check_setting CHECK_TARGET_PS 299.0]
set tolerance 15.0
set window_low [expr {$target - $tolerance}]
set window_high [expr {$target + $tolerance}]
# The window is an SS target, so CHECK_WINDOW=0 leaves it out at the other corners
set window_held [check_setting CHECK_WINDOW 1]

load_timing $tag
set block [ord::get_db_block]
set failures 0

# Lane clock context
# CHECK_LANE_CONTEXT names the file that sets the lane_context array, whose
# figures the lane is closed against, and the blocks of CHECK_BLOCK_SPEFS are
# the lanes. The file is read in an interpreter of its own, so that its
# variables stay apart from the report's. CHECK_LANE_CLOCK_PORTS pairs each
# core-family port with the lane's clock on it, and CHECK_LANE_SHARED_PINS
# names, for a pair of the lane's clocks, the last clock pin that their
# branches share in the top.
set context_file [check_setting CHECK_LANE_CONTEXT]
set context_failures 0
proc read_lane_context {file clocks} {
  global tag
  if {![file readable $file]} {
    check_fail $tag "cannot read the lane context '$file'"
  }
  set reader [interp create]
  set status [catch {$reader eval [list source $file]; $reader eval {array get lane_context}} values]
  interp delete $reader
  if {$status} {
    check_fail $tag "cannot read the lane context $file: $values"
  }
  set keys {slew_min slew_max}
  foreach check {setup hold} {
    foreach launch $clocks {
      foreach capture $clocks {
        if {$launch ne $capture} {
          lappend keys $check,$launch,$capture
        }
      }
    }
  }
  set budget {}
  foreach key $keys {
    if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
      check_fail $tag "$file gives no number for lane_context($key)"
    }
    dict set budget $key [dict get $values $key]
  }
  return $budget
}

# Clock at one lane port, as {late early late_slew early_slew}
# The timer gives a block's port the values of the top's driver, before the
# branch wire, so each port is measured at the lane's first clock cells, the
# inputs that its net reaches inside the lane. The lane's own wire from the
# pin to those cells then counts with the delivery.
proc lane_port_clock {lane port} {
  set name [string map {[ \\[ ] \\]} $lane/$port]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no pin $lane/$port"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "$lane/$port carries [llength $clocks] clocks"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "the net of $lane/$port reaches no cell inside the lane"
  }
  set values {}
  foreach load $loads {
    foreach {property pick} {arrival_max_rise max arrival_min_rise min slew_max_rise max slew_min_rise min} {
      set value [get_property $load $property]
      if {![string is double -strict $value]} {
        error "no $property at [get_full_name $load]"
      }
      if {[dict exists $values $property]} {
        set value [tcl::mathfunc::$pick $value [dict get $values $property]]
      }
      dict set values $property $value
    }
  }
  return [list [dict get $values arrival_max_rise] [dict get $values arrival_min_rise] \
    [dict get $values slew_max_rise] [dict get $values slew_min_rise]]
}

# Judge every lane's ports, with the constraints' derates
# Setup figures are judged at SS and hold figures at FF, the corners that set
# those checks, and the slew at every corner.
if {$context_file ne ""} {
  set corner [string tolower [check_setting CHECK_CORNER ss]]
  set port_clocks [check_setting CHECK_LANE_CLOCK_PORTS {clk_div4_free clk_div4 clk_lane_div4 clk_lane_div4 clk_lane_div2 clk_div2}]
  set budget [read_lane_context $context_file [dict values $port_clocks]]
  set lanes [dict keys [check_setting CHECK_BLOCK_SPEFS]]
  if {[llength $lanes] == 0} {
    check_fail $tag "a lane context needs the lanes in CHECK_BLOCK_SPEFS"
  }

  # Measure the shared clock pins
  set credit {}
  foreach {launch capture name} [check_setting CHECK_LANE_SHARED_PINS] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      check_fail $tag "no shared clock pin $name"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      check_fail $tag "no clock arrival at the shared pin $name"
    }
    dict set credit $launch,$capture [expr {$late - $early}]
    dict set credit $capture,$launch [expr {$late - $early}]
  }
  set judged [expr {[dict exists {ss setup ff hold} $corner] ? [dict get {ss setup ff hold} $corner] : "no"}]
  puts [format "%s: lane clock context %s at %s, %s figures judged, slew %.1f to %.1f ps" $tag $context_file \
    [string toupper $corner] $judged [dict get $budget slew_min] [dict get $budget slew_max]]

  foreach lane $lanes {
    puts "$tag: $lane, derated, from the clk_core pin's edge"
    puts [format "    %-16s %-14s %8s %8s %10s %10s  %s" port clock late early "late slew" "early slew" verdict]
    set measured {}
    foreach {port clock} $port_clocks {
      if {[catch {lane_port_clock $lane $port} values]} {
        check_fail $tag "cannot measure the lane clock: $values"
      }
      lassign $values late early late_slew early_slew
      dict set measured $clock [list $late $early]
      set verdict pass
      if {min($late_slew, $early_slew) < [dict get $budget slew_min] || max($late_slew, $early_slew) > [dict get $budget slew_max]} {
        set verdict "FAIL slew"
        incr context_failures
      }
      puts [format "    %-16s %-14s %8.1f %8.1f %10.1f %10.1f  %s" $port $clock $late $early $late_slew $early_slew $verdict]
    }
    set lates {}
    dict for {clock values} $measured {
      lappend lates [lindex $values 0]
    }
    puts [format "    spread of the late arrivals %.1f ps" [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]

    # Pairs of ports
    foreach launch [dict keys $measured] {
      foreach capture [dict keys $measured] {
        if {$launch eq $capture} {
          continue
        }
        lassign [dict get $measured $launch] launch_late launch_early
        lassign [dict get $measured $capture] capture_late capture_early
        set shared [expr {[dict exists $credit $launch,$capture] ? [dict get $credit $launch,$capture] : 0.0}]
        set setup [expr {$launch_late - $capture_early - $shared}]
        set hold [expr {$capture_late - $launch_early - $shared}]
        set line [format "    %-14s to %-14s setup %6.1f of %6.1f  hold %6.1f of %6.1f" $launch $capture \
          $setup [dict get $budget setup,$launch,$capture] $hold [dict get $budget hold,$launch,$capture]]
        set verdict ""
        if {$judged eq "setup" && $setup > [dict get $budget setup,$launch,$capture]} {
          set verdict "  FAIL setup"
        } elseif {$judged eq "hold" && $hold > [dict get $budget hold,$launch,$capture]} {
          set verdict "  FAIL hold"
        }
        if {$verdict ne ""} {
          incr context_failures
        }
        puts "$line$verdict"
      }
    }
  }
  if {$context_failures > 0} {
    puts "$tag: lane clock context FAIL, $context_failures figures outside the context"
  } else {
    puts "$tag: lane clock context PASS, [llength $lanes] lanes"
  }
}

# Arrivals without derate
unset_timing_derate
set arrivals [register_arrivals]
if {[llength $::unclocked_pins] > 0} {
  puts "$tag: FAIL [llength $::unclocked_pins] register clock pins have no single clock, first [lindex $::unclocked_pins 0]"
  incr failures
}
puts "$tag: [dict size $arrivals] register and macro clock pins, arrivals at [string toupper [check_setting CHECK_CORNER ss]] without derate"

proc pin_arrival {name} {
  global node_arrival
  if {![info exists node_arrival($name)]} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value]} {
      error "no clock arrival at $name"
    }
    set node_arrival($name) $value
  }
  return $node_arrival($name)
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Trace each sink up its tree
# A node is a cell output that drives the clock. Each sink and node is linked
# to the node above it, up to the clock port.
array set parent {}
array set children {}
set roots {}
proc driver_node {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return "port:[$bterm getName]"
  }
  error "clock net [$net getName] has no driver"
}

proc link_up {name iterm} {
  global parent children roots
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$name has no clock net"
  }
  set driver [driver_node $net]
  if {[string match port:* $driver]} {
    set above $driver
    if {$above ni $roots} {
      lappend roots $above
    }
  } else {
    set above [iterm_name $driver]
  }
  set parent($name) $above
  lappend children($above) $name
  if {[string match port:* $driver] || [info exists parent($above)]} {
    return
  }
  link_up $above [clock_input [$driver getInst]]
}

if {[catch {
  dict for {name entry} $arrivals {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for $name"
    }
    link_up $name [$inst findITerm [string range $name [expr {$split + 1}] end]]
  }
} message]} {
  check_fail $tag "tree trace: $message"
}
puts "$tag: [array size parent] sinks and tree nodes traced to [llength $roots] clock ports"

# Worst derated pair of each domain, by common node
# For a launch L and capture C whose paths part at node N, the late derate
# takes L's path after N and the early derate C's, so their skew is
# late*A(L) - early*A(C) - (late - early)*A(N). Each node keeps the latest and
# earliest sink of each domain below it, and the worst pair parts at the node
# where the two come from different branches.
array set worst_pair {}
proc subtree {name} {
  global children arrivals core_domains late_derate early_derate worst_pair
  if {[dict exists $arrivals $name]} {
    lassign [dict get $arrivals $name] clock kind late
    return [dict create $clock [list $late $name $late $name]]
  }
  set node_time [expr {[string match port:* $name] ? 0.0 : [pin_arrival $name]}]
  set merged [dict create]
  foreach child $children($name) {
    dict for {clock range} [subtree $child] {
      lassign $range child_late child_late_pin child_early child_early_pin
      if {[dict exists $merged $clock]} {
        lassign [dict get $merged $clock] late late_pin early early_pin
        foreach {skew from to} [list \
            [expr {$late_derate * $child_late - $early_derate * $early}] $child_late_pin $early_pin \
            [expr {$late_derate * $late - $early_derate * $child_early}] $late_pin $child_early_pin] {
          set skew [expr {$skew - ($late_derate - $early_derate) * $node_time}]
          if {![info exists worst_pair($clock)] || $skew > [lindex $worst_pair($clock) 0]} {
            set worst_pair($clock) [list $skew $from $to $name]
          }
        }
        if {$child_late > $late} {
          set late $child_late
          set late_pin $child_late_pin
        }
        if {$child_early < $early} {
          set early $child_early
          set early_pin $child_early_pin
        }
        dict set merged $clock [list $late $late_pin $early $early_pin]
      } else {
        dict set merged $clock $range
      }
    }
  }
  return $merged
}
if {[catch {
  foreach root $roots {
    subtree $root
  }
} message]} {
  check_fail $tag "derated skew: $message"
}

# Report and judge each domain
# Macro clock pins are sinks of their domain and count in its skew, insertion
# and window.
puts [format "%-9s %6s %6s %9s %9s %8s %9s %9s %8s  %s" clock flops macros earliest latest skew \
  "derated" "derated" limit verdict]
puts [format "%-9s %6s %6s %9s %9s %8s %9s %9s %8s" "" "" "" ps ps ps insertion skew "ps"]
foreach clock $domains {
  set flops 0
  set macros 0
  set earliest ""
  set latest ""
  set outside {}
  dict for {name entry} $arrivals {
    lassign $entry pin_clock kind late
    if {$pin_clock ne $clock} {
      continue
    }
    if {$kind eq "macro"} {
      incr macros
    } else {
      incr flops
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} {
      set earliest [list $late $name]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
    if {$window_held && $clock in $core_domains && ($late < $window_low || $late > $window_high)} {
      lappend outside [list $late $name]
    }
  }
  if {$flops == 0} {
    puts "$tag: FAIL $clock reaches no register"
    incr failures
    continue
  }
  if {$flops + $macros > 1 && ![info exists worst_pair($clock)]} {
    check_fail $tag "no derated pair found for $clock"
  }

  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set derated_insertion [expr {$late_derate * $insertion}]
  set derated_skew [expr {$flops + $macros > 1 ? [lindex $worst_pair($clock) 0] : 0.0}]
  set verdict ""
  if {$skew > $skew_limit} {
    append verdict " skew over"
  }
  if {$derated_skew > $skew_limit} {
    append verdict " derated skew over"
  }
  if {[info exists insertion_limit($clock)] && $derated_insertion > $insertion_limit($clock)} {
    append verdict " insertion over"
  }
  if {[llength $outside] > 0} {
    append verdict " [llength $outside] outside the window"
  }
  set limit_text [format %.0f $skew_limit]
  if {[info exists insertion_limit($clock)]} {
    append limit_text [format " / %.0f" $insertion_limit($clock)]
  }
  puts [format "%-9s %6d %6d %9.1f %9.1f %8.1f %9.1f %9.1f %8s %s" $clock $flops $macros \
    [lindex $earliest 0] $insertion $skew $derated_insertion $derated_skew $limit_text \
    [expr {$verdict eq "" ? "pass" : "FAIL$verdict"}]]
  puts "    earliest [lindex $earliest 1], latest [lindex $latest 1]"
  if {[info exists worst_pair($clock)]} {
    lassign $worst_pair($clock) - from to node
    puts "    worst derated pair $from -> $to, parting at $node"
  }
  foreach pin [lrange [lsort -real -index 0 $outside] 0 4] {
    puts [format "    outside the window: %.1f ps at %s" {*}$pin]
  }
  if {$verdict ne ""} {
    incr failures
  }
}
if {$window_held} {
  puts [format "%s: window of the core-derived sinks %.1f to %.1f ps" $tag $window_low $window_high]
} else {
  puts "$tag: the window is not held at this corner"
}

set reasons {}
if {$failures > 0} {
  lappend reasons "$failures domains over their limits"
}
if {$context_failures > 0} {
  lappend reasons "$context_failures lane clock figures outside the context"
}
if {[llength $reasons] > 0} {
  puts "$tag: FAIL [join $reasons {, }] ([string toupper [check_setting CHECK_CORNER ss]], extracted)"
  exit 1
}
puts "$tag: PASS"

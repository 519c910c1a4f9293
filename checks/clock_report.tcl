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

# Arrivals without derate
unset_timing_derate
set arrivals [register_arrivals]
if {[llength $::unclocked_pins] > 0} {
  puts "$tag: FAIL [llength $::unclocked_pins] register clock pins have no single clock, first [lindex $::unclocked_pins 0]"
  incr failures
}
puts "$tag: [dict size $arrivals] register and macro clock pins, arrivals at SS without derate"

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

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "cannot follow the clock through [$inst getName] ([[$inst getMaster] getName])"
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

if {$failures > 0} {
  puts "$tag: FAIL $failures domains over their limits ([string toupper [check_setting CHECK_CORNER ss]], extracted)"
  exit 1
}
puts "$tag: PASS"

# Clock insertion and skew by domain
source checks/layout_common.tcl
set tag clock_report

# Limits in ps, scaled by CHECK_LIMIT_SCALE for the negative test
set scale [check_setting CHECK_LIMIT_SCALE 1.0]
set skew_limit [expr {60.0 * $scale}]
array set insertion_limit [list clk_core [expr {380.0 * $scale}] clk_div2 [expr {450.0 * $scale}] \
  clk_div4 [expr {450.0 * $scale}]]
set domains {clk_core clk_div2 clk_div4 clk_fh clk_jesd clk_ring}

load_timing $tag

# Arrivals with the SDC's derates, then without
set derated [register_arrivals]
unset_timing_derate
set plain [register_arrivals]
if {[llength $::unclocked_pins] > 0} {
  puts "$tag: [llength $::unclocked_pins] register clock pins have no single clock and are left out, first [lindex $::unclocked_pins 0]"
}

# Spread of arrivals by clock and kind
proc spread {arrivals clock kind} {
  set late {}
  set early {}
  dict for {pin entry} $arrivals {
    lassign $entry pin_clock pin_kind pin_late pin_early
    if {$pin_clock eq $clock && $pin_kind eq $kind} {
      lappend late $pin_late
      lappend early $pin_early
    }
  }
  if {[llength $late] == 0} {
    return {}
  }
  set max_late [tcl::mathfunc::max {*}$late]
  set min_early [tcl::mathfunc::min {*}$early]
  set min_late [tcl::mathfunc::min {*}$late]
  return [list [llength $late] $max_late $min_late $min_early]
}

# Report and judge each domain
set failures 0
puts [format "%-9s %-6s %6s %10s %8s %10s %8s %10s %8s" clock kind pins insertion skew \
  derated derated "limit" "limit"]
puts [format "%-9s %-6s %6s %10s %8s %10s %8s %10s %8s" "" "" "" "ps" ps "insertion" skew insertion skew]
foreach clock $domains {
  foreach kind {flop macro} {
    set plain_spread [spread $plain $clock $kind]
    set derated_spread [spread $derated $clock $kind]
    if {$plain_spread eq ""} {
      if {$kind eq "flop"} {
        puts "$tag: FAIL $clock reaches no register"
        incr failures
      }
      continue
    }
    lassign $plain_spread count max_late min_late
    lassign $derated_spread - derated_late - derated_early
    set insertion $max_late
    set skew [expr {$max_late - $min_late}]
    set derated_skew [expr {$derated_late - $derated_early}]
    set limit_text [expr {[info exists insertion_limit($clock)] ? [format %.0f $insertion_limit($clock)] : "-"}]

    # Macros have their own tree and are shown, not judged
    set verdict ""
    if {$kind eq "flop"} {
      if {$skew > $skew_limit} {
        append verdict " skew over"
      }
      if {[info exists insertion_limit($clock)] && $insertion > $insertion_limit($clock)} {
        append verdict " insertion over"
      }
      set skew_text [format %.0f $skew_limit]
    } else {
      set limit_text "-"
      set skew_text "-"
      set verdict " not judged"
    }
    puts [format "%-9s %-6s %6d %10.1f %8.1f %10.1f %8.1f %10s %8s%s" $clock $kind $count $insertion $skew \
      $derated_late $derated_skew $limit_text $skew_text $verdict]
    if {[string match "*over*" $verdict]} {
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "$tag: FAIL $failures limits exceeded (SS, no derate)"
  exit 1
}
puts "$tag: PASS"

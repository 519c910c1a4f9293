# Crosstalk on the lane-boundary paths
source checks/flat_common.tcl
set tag crosstalk

set corner [string toupper [check_setting CHECK_CORNER ss]]
set checks [check_setting CHECK_CROSSTALK_CHECKS {setup hold}]
set group_count [check_setting CHECK_GROUP_PATHS 200000]
set report_count [check_setting CHECK_REPORT_PATHS 10]
foreach check $checks {
  if {$check ni {setup hold}} {
    check_fail $tag "unknown check '$check' in CHECK_CROSSTALK_CHECKS"
  }
}

# Find the settings that turn the timer's switching-neighbour term on and off
# The file reads crosstalk_term, 1 for on and 0 for off, and must leave the
# timer as it was when the term is off.
set settings [check_setting CHECK_CROSSTALK_SETTINGS]
if {$settings eq "" || ![file readable $settings]} {
  check_fail $tag "cannot read the crosstalk settings '$settings' (CHECK_CROSSTALK_SETTINGS)"
}

load_flat_timing $tag

# Collect each lane's pins by direction
set lanes [dict keys [check_setting CHECK_BLOCK_SPEFS]]
if {[llength $lanes] == 0} {
  check_fail $tag "no lanes given (CHECK_BLOCK_SPEFS)"
}
set directions {in input out output}
set boundary {}
set all_pins {}
foreach lane $lanes {
  set pattern [string map {[ \\[ ] \\]} $lane]/*
  foreach {direction sense} $directions {
    set pins [get_pins -quiet $pattern -filter "direction == $sense"]
    if {[llength $pins] == 0} {
      check_fail $tag "$lane has no $sense pins"
    }
    dict set boundary $lane $direction $pins
    lappend all_pins {*}$pins
  }
  puts "$tag: $lane, [llength [dict get $boundary $lane in]] inputs and [llength [dict get $boundary $lane out]] outputs"
}

# Find the worst path through some pins, as {slack path}
proc worst_through {pins delay} {
  set worst ""
  set worst_path ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      return ""
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  if {$worst eq "" || abs($worst) > 1e9} {
    return ""
  }
  return [list $worst $worst_path]
}

proc path_ends {path} {
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Time every lane and direction, and the boundary as a whole
# Each figure is stored as {slack ends}, keyed by lane, direction and check.
proc measure {label} {
  global tag checks lanes boundary all_pins group_count
  puts "$tag: timing $label"
  set figures {}
  foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach lane $lanes {
      foreach direction {in out} {
        set worst [worst_through [dict get $boundary $lane $direction] $delay]
        if {$worst eq ""} {
          check_fail $tag "no $check slack $label through the $direction pins of $lane"
        }
        lassign $worst slack path
        dict set figures $lane,$direction,$check [list $slack [path_ends $path]]
      }
    }
    set worst [worst_through $all_pins $delay]
    if {$worst eq ""} {
      check_fail $tag "no $check slack $label through the lanes' pins"
    }
    lassign $worst slack path
    set failing [find_timing_paths -through $all_pins -path_delay $delay -slack_max 0 \
      -group_path_count $group_count -endpoint_path_count 1]
    set count [llength $failing]
    if {$count >= $group_count} {
      set count "$count or more"
    }
    set design [expr {[sta::worst_slack_cmd $delay] * 1e12}]
    if {![string is double -strict $design] || abs($design) > 1e9} {
      check_fail $tag "no $check slack $label in the whole design"
    }
    dict set figures all,$check [list $slack [path_ends $path] $count $design]
    puts [format "%s: %s %s, worst %.1f ps through the lanes' pins, %s endpoints below 0, %.1f ps in the whole design" \
      $tag $label $check $slack $count $design]
  }
  return $figures
}

# Apply the settings with the term on or off
proc apply_crosstalk {term} {
  global tag settings
  set ::crosstalk_term $term
  if {[catch {uplevel #0 [list source $settings]} message]} {
    check_fail $tag "cannot apply $settings with the term [expr {$term ? "on" : "off"}]: $message"
  }
}

# Print the worst path of one check
proc report_worst {label check} {
  global tag all_pins
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst [worst_through $all_pins $delay]
  lassign $worst slack path
  puts "$tag: worst $check path through the lanes' pins $label"
  report_checks -path_delay $delay -through $all_pins -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {slew cap} -digits 1
}

set without [measure "without the term"]
foreach check $checks {
  report_worst "without the term" $check
}

# Check that the settings with the term off change nothing
# Every slack must stay, and the whole design's worst slack too.
apply_crosstalk 0
set neutral [measure "with the settings, term off"]
dict for {key entry} $without {
  foreach index {0 3} {
    if {[llength $entry] <= $index} {
      continue
    }
    set moved [expr {abs([lindex [dict get $neutral $key] $index] - [lindex $entry $index])}]
    if {$moved > 0.01} {
      check_fail $tag "the settings with the term off move $key by [format %.2f $moved] ps"
    }
  }
}

apply_crosstalk 1
set with [measure "with the term"]
foreach check $checks {
  report_worst "with the term" $check
}

# Print the worst endpoints with the term
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  puts "$tag: worst $report_count $check endpoints of each group through the lanes' pins with the term"
  report_checks -path_delay $delay -through $all_pins -format end -group_path_count $report_count -sort_by_slack
}

# Print worst slack by lane and direction
puts ""
puts [format "%-24s %-4s %-6s %10s %10s %10s" lane dir check without with change]
set changed 0
foreach check $checks {
  foreach lane $lanes {
    foreach direction {in out} {
      set key $lane,$direction,$check
      set before [lindex [dict get $without $key] 0]
      set after [lindex [dict get $with $key] 0]
      set change [expr {$after - $before}]
      if {abs($change) > 0.01} {
        incr changed
      }
      puts [format "%-24s %-4s %-6s %10.1f %10.1f %10.1f" $lane $direction $check $before $after $change]
    }
  }
}
puts ""
foreach check $checks {
  foreach lane $lanes {
    foreach direction {in out} {
      set key $lane,$direction,$check
      puts [format "%s: result %s %s %s %.1f %.1f" $tag $lane $direction $check \
        [lindex [dict get $without $key] 0] [lindex [dict get $with $key] 0]]
      puts "    with the term: [lindex [dict get $with $key] 1]"
    }
  }
}
foreach check $checks {
  lassign [dict get $without all,$check] before - count_before design_before
  lassign [dict get $with all,$check] after - count_after design_after
  puts [format "%s: %s %s through the lanes' pins %.1f ps without, %.1f ps with the term, endpoints below 0 %s and %s" \
    $tag $corner $check $before $after $count_before $count_after]
  puts [format "%s: %s %s in the whole design %.1f ps without, %.1f ps with the term" \
    $tag $corner $check $design_before $design_after]
}

# Fail when the term moved no figure, because it was then not applied
if {$changed == 0} {
  check_fail $tag "the settings with the term on changed no slack through the lanes' pins"
}
puts "$tag: done $corner, $changed of [expr {[llength $checks] * [llength $lanes] * 2}] figures moved by the term"

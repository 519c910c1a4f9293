# Clock skew on paths among the core clocks
source checks/layout_common.tcl
set tag crossing_report

set limit [expr {60.0 * [check_setting CHECK_LIMIT_SCALE 1.0]}]
set per_endpoint [check_setting CHECK_PATHS_PER_ENDPOINT 16]
set group_count [check_setting CHECK_GROUP_PATHS 200000]
set core_clocks {clk_core clk_div2 clk_div4}

load_timing $tag

# Clock arrivals without derate
unset_timing_derate
set arrivals [register_arrivals]
set clock_arrivals {}
dict for {pin entry} $arrivals {
  lassign $entry clock kind late
  dict lappend clock_arrivals $clock $late
}

# Clock arrival of a pin, read once
proc pin_arrival {pin} {
  global pin_cache
  set name [get_full_name $pin]
  if {![info exists pin_cache($name)]} {
    set pin_cache($name) [get_property $pin arrival_max_rise]
  }
  return $pin_cache($name)
}

proc launch_arrival {start} {
  if {[get_property $start is_port]} {
    return ""
  }
  set instance [get_property $start instance]
  foreach pin [get_pins -of_objects $instance -filter "is_register_clock == 1"] {
    return [pin_arrival $pin]
  }
  return ""
}

# Pair launch and capture arrivals on every path of each direction
set failures 0
set worst_overall 0.0
puts [format "%-9s %-9s %7s %9s %17s %17s %9s  %s" launch capture paths endpoints "launch ps" "capture ps" "skew ps" verdict]
foreach launch $core_clocks {
  foreach capture $core_clocks {
    if {$launch eq $capture} {
      continue
    }
    set count 0
    set port_paths 0
    set gate_paths 0
    set cut 0
    set endpoints {}
    set worst 0.0
    set worst_pair ""
    set launch_range {}
    set capture_range {}
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count $group_count -endpoint_path_count $per_endpoint -unique_paths_to_endpoint]
      if {[llength $paths] >= $group_count} {
        set cut 1
      }
      set seen {}
      foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set launch_time [launch_arrival $start]
        set capture_pin [get_property $path endpoint_clock_pin]
        if {$launch_time eq "" || $capture_pin eq "" || [get_property $end is_port]} {
          incr port_paths
          continue
        }
        # Leave out clock-gating checks
        # A path into a gate's enable is captured at the gate's own clock pin,
        # ahead of the subtree whose registers launch it, so its skew is the
        # subtree depth. Gating setup and hold are judged by the timer.
        if {[string match ICG* [get_property [get_property $end instance] ref_name]]} {
          incr gate_paths
          continue
        }
        set capture_time [pin_arrival $capture_pin]
        set end_name [get_full_name $end]
        dict incr seen $end_name
        if {[dict get $seen $end_name] >= $per_endpoint} {
          set cut 1
        }
        dict set endpoints $end_name 1
        lappend launch_range $launch_time
        lappend capture_range $capture_time
        set skew [expr {$capture_time - $launch_time}]
        if {abs($skew) > abs($worst) || $worst_pair eq ""} {
          set worst $skew
          set worst_pair "[get_full_name $start] -> $end_name"
        }
        incr count
      }
    }

    if {$count == 0} {
      puts [format "%-9s %-9s %7d %9d %17s %17s %9s  %s" $launch $capture 0 0 - - - "no paths"]
      continue
    }
    set launch_text [format "%.1f..%.1f" [tcl::mathfunc::min {*}$launch_range] [tcl::mathfunc::max {*}$launch_range]]
    set capture_text [format "%.1f..%.1f" [tcl::mathfunc::min {*}$capture_range] [tcl::mathfunc::max {*}$capture_range]]

    # Judge the direction
    # Where the path list was cut, the spread of both whole domains bounds
    # every unlisted pair, and only that bound can pass the direction.
    if {abs($worst) > $limit} {
      set verdict "FAIL"
    } elseif {!$cut} {
      set verdict "pass"
    } else {
      set launch_all [dict get $clock_arrivals $launch]
      set capture_all [concat [dict get $clock_arrivals $capture] $capture_range]
      set bound [expr {max([tcl::mathfunc::max {*}$capture_all] - [tcl::mathfunc::min {*}$launch_all],
                           [tcl::mathfunc::max {*}$launch_all] - [tcl::mathfunc::min {*}$capture_all])}]
      if {$bound <= $limit} {
        set verdict [format "pass (list cut, domain bound %.1f ps)" $bound]
      } else {
        set verdict [format "FAIL undecided (list cut, domain bound %.1f ps)" $bound]
      }
    }
    puts [format "%-9s %-9s %7d %9d %17s %17s %9.1f  %s" $launch $capture $count [dict size $endpoints] \
      $launch_text $capture_text $worst $verdict]
    puts "    worst pair: $worst_pair"
    puts "    $gate_paths paths into clock-gate enables left out"
    if {$port_paths > 0} {
      puts "    $port_paths paths from or to ports carry no register pair and are left out"
    }
    if {[string match FAIL* $verdict]} {
      incr failures
    }
    if {abs($worst) > abs($worst_overall)} {
      set worst_overall $worst
    }
  }
}

puts [format "%s: worst pairwise skew %.1f ps, limit %.0f ps (%s, no derate)" $tag $worst_overall $limit [string toupper [check_setting CHECK_CORNER ss]]]
if {$failures > 0} {
  puts "$tag: FAIL $failures directions over the limit or undecided"
  exit 1
}
puts "$tag: PASS"

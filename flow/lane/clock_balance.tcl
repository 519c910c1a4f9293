# Clock balance of the lane's core-derived family on the routed layout

# Measure the family as the top will see it
# Mission mode with the scan controls low, and no derate. Leaving, the
# constraints are read again, which restores the derates.
proc balance_enter {} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  unset_timing_derate
}

proc balance_leave {} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  read_sdc constraints/lane/flow.sdc
  set_propagated_clock [all_clocks]
}

balance_enter

set balance_domains {clk_div4 clk_div2}
set balance_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set ::clock_balance_inserted 0
set ::clock_balance_resized {}
set ::clock_balance_nets {}

# Collect the clock pins of the family's registers and macros
set balance_pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] in $balance_domains} {
    lappend balance_pins $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] in $balance_domains
        && [lsearch -exact $balance_pins $pin] < 0} {
      lappend balance_pins $pin
    }
  }
}
if {[llength $balance_pins] == 0} {
  error "clock_balance: no clock pin of the core-derived family found"
}

# Earliest and latest arrival over the family
proc balance_range {} {
  global balance_pins
  set low ""
  set high ""
  foreach pin $balance_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock_balance: no clock arrival at [get_full_name $pin]"
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
      set ::balance_earliest [get_full_name $pin]
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
      set ::balance_latest [get_full_name $pin]
    }
  }
  return [list $low $high]
}

proc balance_spread {} {
  lassign [balance_range] low high
  expr {$high - $low}
}

proc balance_report {label} {
  lassign [balance_range] low high
  puts [format "clock_balance: %s: family from %.1f to %.1f ps, spread %.1f ps" $label $low $high [expr {$high - $low}]]
  puts "clock_balance: $label: earliest $::balance_earliest, latest $::balance_latest"
}

proc balance_measure {label} {
  balance_enter
  balance_report $label
  balance_leave
}

# Buffer that drives a clock pin
proc balance_driver {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
      return [[$other getInst] getName]
    }
  }
  return ""
}

balance_report "before"
set block [ord::get_db_block]

# Size the buffers against the spread
# The macro clock buffers and the delay buffers after the ports are tried
# first, then in each pass the leaf buffers of the earliest and latest sinks.
set sizing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_macro_* $name] || [string match clkbuf_clk_*_delay_* $name]} {
    lappend sizing $name
  }
}
set spread [balance_spread]
for {set pass 1} {$pass <= 8} {incr pass} {
  set gained 0
  balance_range
  foreach pin [list $::balance_earliest $::balance_latest] {
    set driver [balance_driver $pin]
    if {$driver ne "" && $driver ni $sizing} {
      lappend sizing $driver
      puts "clock_balance: pass $pass: also sizing $driver, which clocks $pin"
    }
  }
  foreach name $sizing {
    set original [get_property [get_cells $name] ref_name]
    set best_cell $original
    set best_spread $spread
    foreach cell $balance_cells {
      if {$cell eq $original} {
        continue
      }
      replace_cell $name $cell
      set trial [balance_spread]
      if {$trial < $best_spread - 0.2} {
        set best_spread $trial
        set best_cell $cell
      }
    }
    replace_cell $name $best_cell
    if {$best_cell ne $original} {
      puts [format "clock_balance: pass %d: %s from %s to %s, spread %.1f ps" \
        $pass $name $original $best_cell $best_spread]
      set spread $best_spread
      lappend ::clock_balance_resized $name
      set gained 1
    }
  }
  if {!$gained} {
    break
  }
}
set ::clock_balance_resized [lsort -unique $::clock_balance_resized]
balance_report "after sizing"
balance_leave

# Route every net at a resized buffer again
foreach member $::clock_balance_resized {
  foreach iterm [[$block findInst $member] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ::clock_balance_nets [[$iterm getNet] getName]
    }
  }
}
set ::clock_balance_nets [lsort -unique $::clock_balance_nets]
puts "clock_balance: [llength $::clock_balance_resized] buffers resized"

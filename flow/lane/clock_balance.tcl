# Clock balance of the lane's core-derived family on the routed layout

# Measure the family as the top will see it
source flow/common.tcl
balance_enter

set balance_domains {clk_div4 clk_lane_div4 clk_div2}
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

proc balance_report {label} {
  lassign [balance_range] low high
  puts [format "clock_balance: %s: family from %.1f to %.1f ps, spread %.1f ps" $label $low $high [expr {$high - $low}]]
  puts "clock_balance: $label: earliest $::balance_earliest, latest $::balance_latest"
}

proc balance_measure {label} {
  balance_enter
  balance_report $label
  report_ports $label
  balance_leave constraints/lane/flow.sdc
}

balance_report "before"
set block [ord::get_db_block]

# Name the clock of each core-family port
array set port_clock {clk_div4_free clk_div4 clk_lane_div4 clk_lane_div4 clk_lane_div2 clk_div2}

# Split the family's clock pins by port
set port_sinks {}
foreach pin $balance_pins {
  dict lappend port_sinks [get_name [lindex [get_property $pin clocks] 0]] $pin
}

# Insertion of a port's sinks from its pin
proc port_range {port} {
  global port_clock port_sinks
  port_insertion $port [dict get $port_sinks $port_clock($port)]
}
proc port_middle {port} {
  lassign [port_range $port] low high
  expr {($low + $high) / 2.0}
}
proc report_ports {label} {
  global port_clock
  foreach port [lsort [array names port_clock]] {
    lassign [port_range $port] low high
    puts [format "clock_balance: %s: %s from %.1f to %.1f ps after the pin, middle %.1f ps" $label $port \
      $low $high [expr {($low + $high) / 2.0}]]
  }
}

# Set the ports' insertion
# The top delivers the lane's ports at the family's 300 ps less the lane's
# insertion, and the specification gives the top 120 ps of that, so the
# lane's tree takes what its own 180 ps allow. The buffers between each port
# and its tree (the buffer beside the pin and the tree stage's delay buffers)
# move all of that port's sinks alike, by their sizes and flavours. Each
# port's middle is brought to 171 ps, or to the lowest that it can reach.
# The top cannot deliver lanes 0 and 3 much sooner than 130 ps, and a lane
# whose clk_div4_free middle stood at 174 ps put lane 3's latest sinks 0.5 ps
# past the window (run duc4-7), so no port waits for the slowest one.
set insertion_floor_ps 171.0
proc port_chain {port} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clkbuf_${port}_delay_*" [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  if {[llength $chain] == 0} {
    error "clock_balance: $port has no buffer before its tree"
  }
  return $chain
}
proc cell_choices {name sizes} {
  global balance_cells
  if {$sizes} {
    set choices {}
    foreach cell $balance_cells {
      lappend choices {*}[vt_variants $cell]
    }
    return $choices
  }
  vt_variants [get_property [get_cells $name] ref_name]
}
proc set_insertion {label sizes} {
  global port_clock insertion_floor_ps balance_cells
  set changed {}
  foreach port [lsort [array names port_clock]] {
    set kept {}
    foreach name [port_chain $port] {
      lappend kept [get_property [get_cells $name] ref_name]
      if {$sizes} {
        replace_cell $name [lindex $balance_cells end]
      } else {
        replace_cell $name [lindex [vt_variants [get_property [get_cells $name] ref_name]] end]
      }
    }
    set target [expr {max($insertion_floor_ps, [port_middle $port])}]
    foreach name [port_chain $port] cell $kept {
      replace_cell $name $cell
    }
    set best_error [expr {abs([port_middle $port] - $target)}]
    for {set pass 1} {$pass <= 2} {incr pass} {
      foreach name [port_chain $port] {
        set kept [get_property [get_cells $name] ref_name]
        set best $kept
        foreach cell [cell_choices $name $sizes] {
          replace_cell $name $cell
          set error [expr {abs([port_middle $port] - $target)}]
          if {$error < $best_error - 0.2} {
            set best $cell
            set best_error $error
          }
        }
        replace_cell $name $best
        if {$best ne $kept} {
          lappend changed $name
        }
      }
    }
    set cells [lmap name [port_chain $port] {get_property [get_cells $name] ref_name}]
    puts [format "clock_balance: %s: %s, target %.1f ps, middle %.1f ps, %s" $label $port $target \
      [port_middle $port] $cells]
  }
  lsort -unique $changed
}
report_ports "before"
set ::clock_balance_resized [set_insertion "insertion" 1]

# Size the buffers against the spread
# The macro clock buffers are tried first, then in each pass the leaf
# buffers of the earliest and latest sinks. The buffers between the ports
# and their trees are left to the insertion step, which runs again after.
set sizing {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_* [$inst getName]]} {
    lappend sizing [$inst getName]
  }
}
lappend ::clock_balance_resized {*}[balance_sizes $sizing $balance_cells 8]
balance_report "after sizing"
lappend ::clock_balance_resized {*}[set_insertion "insertion again" 1]
report_ports "after the insertion step"
balance_report "after the insertion step"
balance_leave constraints/lane/flow.sdc

# Route every net at a resized buffer again
set ::clock_balance_resized [lsort -unique $::clock_balance_resized]
set ::clock_balance_nets [lsort -unique [signal_nets $::clock_balance_resized]]
puts "clock_balance: [llength $::clock_balance_resized] buffers resized"

# Trim the ports' insertion on the final routes
# The ECO calls this last. Flavours share a footprint, so no wire changes.
proc balance_trim {} {
  balance_enter
  set_insertion "trim" 0
  report_ports "after the trim"
  balance_leave constraints/lane/flow.sdc
}

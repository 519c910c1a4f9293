# Clock balance of the core-derived family on the routed layout
#
# The tree builder balances each clock of the clk_core family, but it has no
# target arrival, and its estimate of the clock wires differs from the
# extraction by branch: on the layout of the flush fix the clk_core branch came
# out 27 ps earlier than estimated and the divided branches 20 ps earlier, so
# the family spread over 30.4 ps around 282 ps, outside the plan's window of
# 299 +/- 15 ps. This step measures the arrivals on the extracted routing at
# SS, then
#   1. sizes the first tree buffer below the clk_core branch's level-2 gate,
#      the clk_div2 gate and the free clk_div4 gate, the macro clock buffers
#      and the leaf buffers of the earliest and latest sinks, one at a time,
#      keeping each size that makes the family's spread smaller, until no
#      size gains,
#   2. moves the whole family by the threshold-voltage flavours of the
#      buffers between the clk_core port and the first branching, and
#   3. inserts a short chain of buffers after the clk_core port, if that
#      brings the earliest and latest sinks nearer still,
# choosing every size and the chain's length (0 to 3) by timing each choice.
# A buffer is the smallest step: one more after a branch gate moves its sinks
# by about 20 ps, more than the branches lie apart.
# It is sourced by the ECO stage inside an incremental global route, with the
# extracted parasitics read; ::clock_balance_inserted counts the new buffers
# and ::clock_balance_nets names the nets to route again.

# Measure the family as the layout checks' clock report does
source flow/common.tcl
balance_enter

set balance_target_ps 299.0
set balance_domains {clk_core clk_div2 clk_div4}
set balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A chain is kept only if it gains this much, in ps
set balance_gain_ps 1.0
set ::clock_balance_inserted 0
set ::clock_balance_nets {}

# The clock pins of the family's registers and macros
set balance_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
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
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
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

# Largest distance of the family's earliest or latest sink from the target
# Sizing for the least spread alone let the family's middle drift 9 ps late
# on the layout of the synthesizer's fix, and its latest sinks left the
# window.
proc balance_window_miss {} {
  global balance_target_ps
  lassign [balance_range] low high
  return [expr {max($high - $balance_target_ps, $balance_target_ps - $low)}]
}

# Report the family as the clock report sees it, then restore the constraints
proc balance_measure {label} {
  balance_enter
  balance_report $label
  balance_leave constraints/flow.sdc
}

proc balance_report {label} {
  lassign [balance_range] low high
  puts [format "clock_balance: %s: family from %.1f to %.1f ps, spread %.1f ps, middle %.1f ps" \
    $label $low $high [expr {$high - $low}] [expr {($low + $high) / 2.0}]]
  puts "clock_balance: $label: earliest $::balance_earliest, latest $::balance_latest"
}

# The instances that a net drives
proc balance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Insert up to three buffers after the driver of net_name and keep the chain
# that gives the lowest cost; returns the chain's instance names.
proc balance_chain {label net_name cost_proc} {
  global balance_cells balance_gain_ps
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock_balance: no net $net_name"
  }
  # Place the chain at its net's single load, so that the net's routed wire
  # stays on the driver's side, where its extracted parasitics still hold,
  # and the new nets are short. With several loads it goes at the driver.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set loads [balance_loads $net]
  set anchor ""
  if {[llength $loads] == 1} {
    set anchor [lindex $loads 0]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set anchor [$iterm getInst]
      }
    }
  }
  if {$anchor eq ""} {
    error "clock_balance: $net_name has neither a single load nor a driving cell to place a chain at"
  }
  lassign [$anchor getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "clock_balance: $label chain at $location"
  set best_cost [$cost_proc]
  set best_length 0
  set best_cell ""
  puts [format "clock_balance: %s on %s: cost %.1f ps without a chain" $label $net_name $best_cost]
  set chain {}
  for {set length 1} {$length <= 3} {incr length} {
    set name "clkbal_${label}_$length"
    set inst [insert_buffer -buffer_cell [lindex $balance_cells 0] -net $net_name \
      -location $location -buffer_name $name -net_name "clknet_bal_${label}_$length"]
    lappend chain [get_full_name $inst]
    set length_cost ""
    set length_cell ""
    foreach cell $balance_cells {
      foreach member $chain {
        replace_cell $member $cell
      }
      set cost [$cost_proc]
      if {$length_cost eq "" || $cost < $length_cost} {
        set length_cost $cost
        set length_cell $cell
      }
    }
    puts [format "clock_balance: %s: %d buffers of %s, cost %.1f ps" $label $length $length_cell $length_cost]
    if {$length_cost < $best_cost - $balance_gain_ps} {
      set best_cost $length_cost
      set best_length $length
      set best_cell $length_cell
    } else {
      break
    }
  }
  # Drop the buffers past the best length, the last inserted first
  while {[llength $chain] > $best_length} {
    set last [lindex $chain end]
    if {[get_cells -quiet $last] eq ""} {
      error "clock_balance: lost the chain buffer $last"
    }
    remove_buffers [get_cells $last]
    set chain [lrange $chain 0 end-1]
  }
  foreach member $chain {
    replace_cell $member $best_cell
  }
  if {$best_length > 0} {
    puts [format "clock_balance: %s: kept %d buffers of %s, cost %.1f ps" $label $best_length $best_cell [$cost_proc]]
  } else {
    puts "clock_balance: $label: no chain kept"
  }
  return $chain
}

balance_report "before"
set block [ord::get_db_block]

# 1. Size the branch buffers against the spread
set sizing {}
foreach gate {u_gate_core_tree u_gate_div2 u_gate_div4_free} {
  set inst [$block findInst u_clock_reset.$gate.u_cell]
  if {$inst eq "NULL"} {
    error "clock_balance: no gate u_clock_reset.$gate.u_cell"
  }
  foreach load [balance_loads [[$inst findITerm GCLK] getNet]] {
    if {[string match BUF* [[$load getMaster] getName]]} {
      lappend sizing [$load getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_* [$inst getName]]} {
    lappend sizing [$inst getName]
  }
}
puts "clock_balance: [llength $sizing] buffers to size: $sizing"
set ::clock_balance_resized [balance_sizes $sizing $balance_cells 6]
balance_report "after sizing"

# 2. Move the whole family by the flavours of its common root
# The buffers between the clk_core port and the first branching carry every
# sink of the family, so their flavours move it as one, by -8 to +12 ps.
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
  error "clock_balance: no port clk_core"
}
set root_cells {}
set net [$port getNet]
while {1} {
  set loads [balance_loads $net]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    break
  }
  set inst [lindex $loads 0]
  lappend root_cells [$inst getName]
  set net [[$inst findITerm Y] getNet]
}
if {[llength $root_cells] == 0} {
  error "clock_balance: no buffer between clk_core and the family's first branching"
}
lappend ::clock_balance_resized {*}[vt_best_mix $root_cells balance_window_miss]
set flavours {}
foreach name $root_cells {
  lappend flavours [get_property [get_cells $name] ref_name]
}
puts "clock_balance: root cells $root_cells as $flavours"
balance_report "after the root flavours"

# 3. Delay the whole family if it stands early
set root_chain [balance_chain root [[$port getNet] getName] balance_window_miss]
balance_report "after the root"
balance_leave constraints/flow.sdc

# Every net at a new or resized buffer changed its pins or its driver
set ::clock_balance_inserted [llength $root_chain]
set ::clock_balance_nets [lsort -unique [signal_nets [concat $root_chain $::clock_balance_resized]]]
puts "clock_balance: $::clock_balance_inserted buffers inserted, [llength $::clock_balance_resized] resized, nets to route again: $::clock_balance_nets"

# Clock balance of the lane's core-derived family on the routed layout

# Measure the family as the top will see it
source flow/common.tcl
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

proc balance_report {label} {
  lassign [balance_range] low high
  puts [format "clock_balance: %s: family from %.1f to %.1f ps, spread %.1f ps" $label $low $high [expr {$high - $low}]]
  puts "clock_balance: $label: earliest $::balance_earliest, latest $::balance_latest"
}

proc balance_measure {label} {
  balance_enter
  balance_report $label
  balance_leave constraints/lane/flow.sdc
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
set ::clock_balance_resized [balance_sizes $sizing $balance_cells 8]
balance_report "after sizing"
balance_leave constraints/lane/flow.sdc

# Route every net at a resized buffer again
set ::clock_balance_nets [lsort -unique [signal_nets $::clock_balance_resized]]
puts "clock_balance: [llength $::clock_balance_resized] buffers resized"

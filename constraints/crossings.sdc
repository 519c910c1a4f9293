# Asynchronous crossings and resets of duc

# Find the crossing endpoints
# The result holds the register inputs clocked by capture that logic launched
# by launch reaches. Macro pins are left out, because a two-port macro lists
# every data pin under both of its clocks, and each of them is timed against
# its own port's clock.
proc crossing_endpoints {launch capture macro_cells} {
  set captured {}
  foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
    set cell [get_property [$pin instance] ref_name]
    set macro 0
    foreach pattern $macro_cells {
      if {[string match $pattern $cell]} {
        set macro 1
      }
    }
    if {!$macro} {
      dict set captured [get_full_name $pin] $pin
    }
  }
  set found {}
  set sources [all_registers -clock [get_clocks $launch] -output_pins]
  if {[llength $sources] == 0} {
    return {}
  }
  foreach pin [get_fanout -from $sources -endpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $captured $name]} {
      dict set found $name [dict get $captured $name]
    }
  }
  return [dict values $found]
}

# Crossings between the port clocks and the core family
# The input buffers (clk_fh and clk_div4), the output buffers (clk_core and
# clk_jesd) and the ring handshake (clk_ring and clk_div4) pass Gray pointers,
# flush levels and request/acknowledge pairs through two-flop synchronizers,
# and handshake data that the synchronized request qualifies. Those paths are
# bounded by the faster clock's period and have no hold check.
foreach {launch capture} {
  clk_fh clk_div4
  clk_div4 clk_fh
  clk_core clk_jesd
  clk_jesd clk_core
  clk_ring clk_div4
  clk_div4 clk_ring
} {
  set endpoints [crossing_endpoints $launch $capture $macro_cells]
  if {[llength $endpoints] == 0} {
    continue
  }
  set bound [expr {min($clock_period($launch), $clock_period($capture))}]

  # Bound the synchronized paths by the faster period and drop their hold check
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $endpoints
  set_false_path -hold -from [get_clocks $launch] -to $endpoints
}

# Asynchronous resets
# Each reset port asserts at once through asynchronous clears and is released
# by a reset synchronizer, so its paths are bounded by the period of the
# fastest clock that it clears and have no removal check. The zero input
# delay only gives every input a clock for the constraint checks.
foreach {port clock} {
  rst_core_n clk_core
  rst_fh_n clk_fh
  rst_jesd_n clk_jesd
  rst_ring_n clk_ring
} {
  set_input_delay 0.0 -clock $clock [get_ports $port]

  # Bound the reset by its fastest clock and drop its removal check
  set_max_delay $clock_period($clock) -ignore_clock_latency -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}

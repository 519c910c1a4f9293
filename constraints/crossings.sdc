# Asynchronous crossings and resets of duc

source constraints/crossing_endpoints.sdc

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

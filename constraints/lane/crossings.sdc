# Asynchronous crossings of lane

source constraints/crossing_endpoints.sdc

# Input buffer crossings
# Gray pointers, flush levels and the lane state pass between clk_fh and
# clk_div4 through two-flop synchronizers. Those paths are bounded by the
# faster clock's period and have no hold check.
foreach {launch capture} {
  clk_fh clk_div4
  clk_div4 clk_fh
  clk_fh clk_lane_div4
  clk_lane_div4 clk_fh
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

# Flush request
# The deframer's flush request enters on clk_fh and is synchronized into
# clk_div4 here, so its path to the synchronizer has the same bound.
set flush_endpoints [fanout_endpoints [get_ports fh_flush_request] clk_div4 $macro_cells]
set_max_delay $clock_period(clk_fh) -ignore_clock_latency -from [get_ports fh_flush_request] -to $flush_endpoints
set_false_path -hold -from [get_ports fh_flush_request] -to $flush_endpoints

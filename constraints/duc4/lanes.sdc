# Lane boundary crossings of duc4

# Flush request into the lanes
# Each lane synchronizes the deframer's flush request into clk_div4 behind
# its pin, so the path to that pin is bounded by the clk_fh period and has
# no hold check, as the same path is inside duc.
set lane_flush_pins {}
foreach lane [get_cells -hierarchical -filter "ref_name == lane"] {
  lappend lane_flush_pins [get_pins "[get_full_name $lane]/fh_flush_request"]
}
set_max_delay $clock_period(clk_fh) -ignore_clock_latency -from [get_clocks clk_fh] -to $lane_flush_pins
set_false_path -hold -from [get_clocks clk_fh] -to $lane_flush_pins

# Clock context of lane in duc4

# Arrivals at the lane's clock ports
# The top delivers each lane's three core-family ports from its own clock
# gates, so a path between two of those ports inside a lane sees launch and
# capture clocks that part at the top's root. Each figure is the largest over
# the four lanes of the later edge less the earlier, in ps, at the corner that
# sets the check: setup at SS, hold at FF. The figures of runs duc4-3,
# context-1 and the first layout of run duc4-4 are given 5 ps of room,
# because the top is balanced again on every new lane. The two clk_div4
# ports share the top's divider gate, so their figures leave out what that
# gate's arrival spreads.
array set lane_context {
  setup,clk_div4,clk_lane_div4 21.7
  setup,clk_div4,clk_div2 36.5
  setup,clk_lane_div4,clk_div4 29.5
  setup,clk_lane_div4,clk_div2 41.0
  setup,clk_div2,clk_div4 44.8
  setup,clk_div2,clk_lane_div4 31.1
  hold,clk_div4,clk_lane_div4 18.3
  hold,clk_div4,clk_div2 27.0
  hold,clk_lane_div4,clk_div4 16.8
  hold,clk_lane_div4,clk_div2 19.4
  hold,clk_div2,clk_div4 25.8
  hold,clk_div2,clk_lane_div4 23.5
}

# Slew at the lane's first clock cells, in ps
# The ports keep the port driver of the constraints, and the lane's timing
# models carry the slew that the top's branches deliver in their clock-tree
# arcs, which the top's tree stage reads at each pin. The top must keep it
# within this range at every corner.
array set lane_context {
  slew_min 5.0
  slew_max 70.0
}

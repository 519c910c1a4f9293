First placement at four lanes
=============================

This run took the first four-lane netlist (159,400 cells) through the
floorplan, the scan swap, global placement, repair and detailed placement on
8 threads, before the lane count was set to 2. The core was 265.4 x 221.1 um
for 66% starting utilization with 15,728 um2 of macros, and repair brought it
to 72%.

Worst setup slack per clock at SS, ideal clocks, from the placement report:

=========  ===========  ==========
clock      setup (ps)   hold (ps)
=========  ===========  ==========
clk_core   -101.2       33.2
clk_div2   -138.7       22.2
clk_div4   36.7         41.3
clk_fh     148.2        20.3
clk_jesd   441.5        56.6
clk_ring   2351.3       57.4
=========  ===========  ==========

The clk_core path runs from ``u_combiner.release_index`` to
``u_combiner.lane_near``, a 34-bit subtraction and compare in one cycle. The
clk_div2 path runs through ``u_nco_mixer.stage_state[3]`` to
``stage_state[4]``, three CORDIC iterations in one stage. Both miss the
specification's 5% margin (-37 ps and -74 ps), so both stages are pipelined in
the RTL before the next placement.

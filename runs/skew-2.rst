Clock skew of the ungated clk_div4 branch
=========================================

On the layout of run signoff-3 the clock report gave clk_div4 a register skew
of 31.8 ps, against 11.6 ps for clk_core and 6.9 ps for clk_div2, and 77.8 ps
with the 5% derate taken over the whole spread. The twenty earliest clk_div4
registers were on lane-gate leaves (lane 1's ``u_queue`` and ``u_synth``,
lane 0's ``u_halfband1``) at 276 to 278 ps. The twenty latest were lane 0's
``u_input.descriptor_low`` registers on ``clkbuf_leaf_39`` to
``clkbuf_leaf_42`` of the ungated branch (``u_gate_div4_free``) at 305 to
308 ps, followed by the five macros that share their parent net, up to
315 ps::

  277.1  gen_lane[0].u_lane.u_dsp.u_halfband1.line_q[2][46]   leaf clkbuf_leaf_20__021583_  u_gate_lane_div4
  308.0  gen_lane[0].u_lane.u_input.descriptor_low[110]       leaf clkbuf_leaf_41__021581_  u_gate_div4_free
  315.2  gen_lane[0].u_lane.u_input.buffer_high...u_macro/rclk leaf clkbuf_macro_1          u_gate_div4_free

The lane subtrees were balanced to each other and to the ungated branch when
the tree was built (8.7 ps over the whole clk_core family). The spread came
from the macro clock buffers, which the clock-tree stage hung on the tree
afterwards, each fed from the net one level above the leaf buffer nearest its
macro and placed at the macro pin. Twelve of the 26 macros are clocked by the
ungated clk_div4 branch, so five of its eight level-3 nets took one or more
of these buffers and up to 60 um of extra wire. ``clkbuf_3_4`` drives
six leaves and five macro buffers, and its leaves ended 20 ps after their
siblings. Leaf loading and buffer sizes were not the cause, since the lane
leaves spread over less than 15 ps among BUFx8 and BUFx12f drivers.

The macro buffers are now put in before the tree is built, in front of each
macro pin and on the clock net of the macro's registers. The tree builder
takes a buffer input as a sink and balances the time behind it, so no net
carries load that the tree did not plan for, and the macros land among their
registers. The clock root now stands at the middle of the south edge
(x = 103.02 um), and the clock report counts macro clock pins, write clocks
included, in their domain. It also gives the derated skew after common path
pessimism removal, taken pair by pair from the node where the two clock paths
part. The reports below are from the clock report on both final layouts at
SS with extracted parasitics::

  before  clk_div4    9575     14     276.2     315.2     39.0     331.0      58.9
  after   clk_div4    9575     14     290.2     309.2     19.0     324.6      39.8
          worst derated pair gen_lane[0].u_lane.u_input.buffer_high.gen_128x64.u_macro/rclk
          -> gen_lane[1].u_lane.u_dsp.u_halfband1.line_i[0][10]$_DFFE_PP_/CLK,
          parting at u_clock_reset.u_gate_div4.u_cell/GCLK

=========  ===========  ===========  ============  ============  ============
clock      skew before  skew after   derated skew  derated skew  insertion
                                     before        after         after
=========  ===========  ===========  ============  ============  ============
clk_core   18.8         14.9         33.6          32.3          306.8
clk_div2   6.9          12.5         25.1          30.2          301.2
clk_div4   39.0         19.0         58.9          39.8          309.2
clk_fh     40.4         6.1          48.0          15.1          137.2
clk_jesd   27.8         2.8          34.5          12.7          140.0
clk_ring   2.8          2.3          8.3           7.5           105.3
=========  ===========  ===========  ============  ============  ============

All figures are in ps and count the macro clock pins. The core-derived sinks
now arrive between 288.6 and 309.2 ps, and the worst pairwise skew on the
divided-domain crossings fell from 28.5 to 11.4 ps. The clk_fh and clk_jesd
trees are about 30 ps later than before, because they are balanced to the
macros behind their buffers. The specification's window is restated from
this tree as 299 plus or minus 15 ps.

The sign-off command's slack, electrical and routing checks passed on the
final layout, in both modes at every corner::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  routing      5 of 5 items passed

In the mission mode the worst setup slack is +51.3, +255.5 and +354.1 ps at
SS, TT and FF, and the worst hold slack +11.5, +9.1 and +3.5 ps.

The cost is in timing margin. Worst setup slack in the mission mode at SS
fell from 60.4 to 51.3 ps, and hold at FF from 10.0 to 3.5 ps. The ECO stage
found nothing to repair, and the router ended with no violations. The
sign-off command's clocks check had not finished when this record was
written, no whole sign-off run has judged this layout, and the equivalence
check was not rerun.

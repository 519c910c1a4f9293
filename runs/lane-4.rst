The lane against its clock context
==================================

Run lane-4 rebuilt the lane from synthesis with ``make lane-views`` on 8
threads, with the constraints of its clock context (specification, Lane
clock context), the synthesizer's fix of run bench-4, and the shared flow
procedures, and signed it off with ``make signoff-lane
SIGNOFF_FLAGS=--record``. Four builds were signed off or timed by the
sign-off command:

==========  ==============================================  ===========================================
build       change                                          sign-off
==========  ==============================================  ===========================================
1           context of run context-1                        setup -5.7 ps at SS on 180 ends of
                                                            rst_div4_sn; crossings: clk_lane_div4 taken
                                                            for a clock unrelated to clk_div4
2           ECO keeps 10 ps of setup in hand; the sign-off  setup -2.9 ps on 31 ends of rst_div4_sn
            configuration relates clk_lane_div4 to the      (``--only slack``), where the ECO's repair
            family                                          had stopped at +4.7 ps
3           the core resets keep 470 ps in the lane, not    slack, crossings, clocks and the rest
            420 ps; three hold figures of the context       passed; sdc, constrained and exceptions
            raised from duc4's first layout                 failed (below)
4           lane_ready and rst_div4_sn count from           SIGNOFF PASS, 27 passed
            clk_div4 alone
==========  ==============================================  ===========================================

Build 3 failed three checks of the constraints. The false paths that took
each clk_div4 branch off the other's registers at ``lane_ready`` and
``rst_div4_sn`` matched, in the sign-off command's timer, either no path
(through the output port) or every path from clk_lane_div4 to clk_div4
registers (through the input port): 561 ends had no bound. Whether the
layout tool's timer, which built the lane with the same constraints, read
them the same way was not checked; the flat timing of duc4's first layout
timed those paths with duc4's constraints and passed. The two pins now count from clk_div4 alone, and their paths into the
gated branch carry the inter-clock uncertainty. The sign-off configuration
also lacked figures for the new clock clk_lane_div4, and now gives it the
specification's figures of clk_div4, and it held the core resets to their
old budgets.

==================================  ===========  ===========
figure                              lane-3       lane-4
==================================  ===========  ===========
synthesized cells                   34,898       34,622
hold buffers at the tree stage      1,374        2,232
core-family sinks, routed, SS       164.1-174.5  170.6-176.9
setup / hold, sign-off              +3.3 / +9.8  +17.9 / +8.8
==================================  ===========  ===========

The fourth build's sign-off, with ``--record``::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  equiv: PASS, equivalent in 25 s

Setup +17.9 / +94.1 / +126.8 ps and hold +36.1 / +20.2 / +8.8 ps at SS / TT /
FF in mission mode, static drop 0.54% (VDD) and 0.47% (VSS) against the
lane's share of 1.5%, 98.5% of lines and 97.2% of branches covered, and 28 of
30 mutants caught (16 of 20 control). The final DEF has the sha256
3b424c9a... The lane's clock-tree arcs moved with each build (the routed
family stood at 154 to 163 ps in the third build and 171 to 177 ps in the
fourth), and the top is balanced on whichever it gets.

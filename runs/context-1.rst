Lane and duc4 against the lane's clock context
==============================================

Run context-1 built the lane against the clocks that duc4 delivers to it and
duc4 on that lane, in a separate build folder on 8 threads, and judged each
change at the tree stage, on the routed ECO and with the flat checks, before
the layouts of runs lane-4 and duc4-4 were built from the committed scripts.
The lane's RTL carried the synthesizer's fix of run bench-4.

Lane
----

The lane's constraints gained the inter-clock uncertainty of its clock
context and the separate clock ``clk_lane_div4`` (specification, Lane clock
context). Three builds decided how the lane's pins count:

==========================================  ===================================
lane pins counted from                      result at the tree stage (SS)
==========================================  ===================================
clk_div4, as before                         scan_out[2] -60.6 ps, rst_div4_sn
                                            into clk_lane_div4 -49.5 ps: the
                                            uncertainty between the two
                                            clk_div4 clocks charged to port
                                            paths
the clock of the register met, lane_ready   -74.7 ps behind 1,376 hold
and rst_div4_sn on both branches by added   buffers: a second reading of the
delays                                      constraints kept the first
                                            reading's delays, set before the
                                            tree, beside the new ones
the same, the first branch's delays set     -30.7 ps on scan_out[2], repaired
without -add_delay                           by the ECO: setup +10.3 ps, hold
                                            +9.4 ps
==========================================  ===================================

The last lane added about 640 hold buffers at the tree stage against run
lane-3 (2,016 against 1,374), and its core-family ports' insertion fell by
about 15 ps (clk_div4_free 136 to 151 ps, clk_lane_div4 151 to 166 ps, by the
SS model's arcs at the lowest slew). The sign-off command's ``slack`` and
``electrical`` checks passed on it in both modes at every corner
(``--only slack,clocks,electrical,sdc``). A first try without a port driver
on the clock ports, with their slew set instead, was refused by the
``sdc`` check (no set_driving_cell on clk_div4_free, clk_lane_div2 and
clk_lane_div4), so the ports keep the driver.

Room for duc4's ECO beside the lanes
------------------------------------

The three ECOs of run duc4-3 that read the lanes' models left 12,900 to
17,300 router violations. In the first of them (kept from that run), the
repair found 248 nets into or over the lanes that the layout tool's noise
cures wanted sharper, and put 592 buffers on 285 nets, then 886 hold
buffers. The incremental global route of 1,024 nets left 695 gcell edges
over capacity, and the violations stood along the lanes' east edges: 20%
within 2 um of the edge, 26% 2 to 4 um from it and 51% 4 to 10 um from it,
on M2 to M7 alike (end-of-line keep-out, shorts, spacing). The strip 4 to 10
um east of the lanes already held its cells at 88% of its area after
placement (combiner and halfband3 registers pulled towards the lanes' pins),
and the strip within 4 um at 58%. Routed wire in the strip 0 to 10 um east of
the lanes, over the lane stack:

======================  =======  ========  ========  ========  ========  ========
layout                  cells    M3        M4        M5        M6        M7
======================  =======  ========  ========  ========  ========  ========
duc4-3 before its ECO   10,405   57.2%     52.6%     65.5%     46.5%     61.4%
ECO with the models     11,171   62.5%     54.0%     66.8%     47.2%     63.8%
and the noise cures
ECO with the models,    10,464   56.5%     51.2%     64.0%     45.8%     61.3%
without the cures
======================  =======  ========  ========  ========  ========  ========

(Share of each layer's tracks over the strip; M2 carries its pin tracks too
and is left out.) Without the noise cures, which no limit of the
specification asks for (``tools/duc4_layout.tcl``), the repair of the same
database added 8 buffers where it had added 645, the ECO put 716 hold
buffers away from the strip, its incremental route left 7 gcell edges over
capacity, and both passes routed to 0 violations with setup +10.1 ps and hold
+11.1 ps through the lanes' models. A placement at a density of 0.72 in
place of 0.85 brought the 4 to 10 um strip from 88% to 82% and was not
needed. duc4's ECO now reads the lanes' models.

duc4 on the new lane
--------------------

==============================================  ===========  ==========  ============
duc4 build                                      flat timing  lane        window and
                                                SS setup,    context     skew (SS)
                                                FF hold
==============================================  ===========  ==========  ============
tree stage as in duc4-3                         +8.3, +6.1   7 figures   clk_div4
                                                             out, slew   279.1 to
                                                                         321.7 ps,
                                                                         derated
                                                                         skew 66.9 ps
top's chains before the lane branches, ECO      +4.7, +5.8   2 setup     clk_core from
removes a buffer past half its delay                         figures     280.5 ps,
                                                             over        clk_div4 to
                                                                         322.6 ps
ECO removes a buffer only if the chain stays    +7.0, +6.3   pass        clk_core pass,
at the target                                                (context    clk_div4 291.4
                                                             of bba9f0f) to 324.0 ps,
                                                                         derated skew
                                                                         57.4 ps
==============================================  ===========  ==========  ============

The flat timing passed at SS, TT and FF in both modes in every build. In the
first, the lanes' ``clk_div4_free`` branches arrived up to 30 ps early after
the tree stage: they were matched while the top's trees still loaded the
gates that also feed them, and the top's chains, which go in afterwards,
took that load off. With no chain of their own, the ECO could not delay them
again. The top's chains now go in first. The ECO then removed a chain's
buffer whenever the chain stood 10 ps late, which left the top's core tree
at 289 ps where it had stood at 313 ps, because sizing moves a chain sooner
by up to 15 ps but later by only a few. Its rule now keeps a buffer unless
the chain stands over 15 ps late and stays within 3 ps of the target without
it. The last row of the table used a rule in between, which kept every
buffer whose removal would leave its chain early: the lanes' branches then
stayed 1 to 11 ps late, and clk_div2 and clk_div4 left the window at its
top. The committed rule was first built in run duc4-4.

The lane context's setup figures into clk_div2 rose on this layout (31.5 and
36.0 ps against 30.2 and 30.4 ps), and the slew at the lane's first clock
cells is 38 to 62 ps at SS, so the context was set again from both layouts
(commit bba9f0f) and the lane built again with it in run lane-4.

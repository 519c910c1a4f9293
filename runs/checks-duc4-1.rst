Flat checks of duc4, first run
==============================

The sign-off command times duc4 through the lane's timing model and measures
the clocks of the top's own registers only, so the project's own checks of
duc4 read both levels together. Each lane instance
(``u_duc.gen_lane[N].u_lane``) takes the lane's final netlist as a module of
its own and the lane's extraction under its instance path, and the top takes
its own netlist and extraction. Timing, clock skew, insertion, the arrival
window and the crossings are then measured on lanes and top as one design.
``make checks-duc4`` runs every check and ``make check-duc4-selftest`` their
negative tests. Logs are written to ``build/checks/duc4``.

This run was made while both levels were still being laid out. The final
layout of duc4 did not exist yet, so the flat timing and clock checks were
tried on duc's release layout and on trial netlists, and the layout checks on
the stages that existed.

Checks and targets
------------------

==========================  ==================================================
target                      what it measures
==========================  ==================================================
check-duc4-flat-timing      setup and hold WNS and TNS in both modes at SS, TT
                            and FF, each in a session of its own, with every
                            loaded net annotated and no unconstrained endpoint
                            but the reserved ``fh_tag[2]``
check-duc4-clocks           skew, derated skew, insertion and the arrival
                            window of every domain, and the skew of every
                            divided-domain crossing, over lanes and top
check-duc4-divider          the divider phase after each reset, duc4's RTL
check-duc4-xprop            no unknown control output after reset, duc4's RTL
check-duc4-utilization      starting utilization of all levels over duc4's
                            core, and each level's static drop from its
                            sign-off report against its 1.5% share
check-duc4-scan             a pattern shifted through all 16 chains of the
                            flat netlist, lane chains included
check-duc4-floorplan        pins, rows, keep-outs, macro orientation, routing
                            layers and chains of the lane, and the lane stack
                            of duc4
==========================  ==================================================

The window of the core-derived sinks is 299 +/- 15 ps, the figure that duc
was closed to (``DUC4_WINDOW_TARGET_PS``). duc4's clock tree aims the lanes'
pins at the mean arrival of the top's own sinks less the lane's insertion,
so the figure must be stated again once that mean is known. TT takes the SS
extraction, because ASAP7 has one RC set.

The hierarchical instance path is written as it appears in the netlist, with
no escapes (``read_spef -path u_duc.gen_lane[0].u_lane``). The flat view is
linked from Liberty alone. With the LEFs read and the hierarchy kept, the
timer found the instance by ``get_cells`` but ``read_spef -path`` refused it
(STA-0276).

Results
-------

=========================  ===================================  ==========================  =======
check                      layout                               figures                     verdict
=========================  ===================================  ==========================  =======
flat timing                duc's release layout, as one level   setup +19.7 / +229.1 /      pass
                                                                +319.5 ps func, hold +30.8
                                                                / +18.3 / +11.2 ps
flat timing, annotation    trial duc4 netlist, lane final       0 loaded drivers without    pass
                           netlist and SPEF four times          parasitics
clocks, crossings          duc's release layout, flat loader    equal to the layout         pass
                                                                loader, 18.2 ps crossing
divider, xprop             duc4 RTL                             25 of 25 runs, outputs      pass
                                                                known 20 ns after release
utilization                duc4 and lane floorplans             65.8% (41,777.1 um2 over    pass
                                                                276.048 x 230.040 um)
static drop                none                                 no sign-off report yet      FAIL
scan shift                 duc4 and lane placed layouts         16 chains, 2,600 to 4,418   pass
                                                                flops
floorplan, lane            lane final layout                    740 pins, 4 chains,         pass
                                                                7,904 flops, M7 top
floorplan, duc4            duc4 placed layout                   4 lanes R0 on even rows,    pass
                                                                chains through the lanes
=========================  ===================================  ==========================  =======

The flat timing on duc's release layout agrees with the figures of its
sign-off run to within 4 ps at SS and 6 ps at FF (setup +23.7 and +325.0 ps
there), and the clock and crossing reports print the same table from the
netlist and SPEF as from the layout database. Shift mode gave +2,197.6 ps of
setup slack at SS and the same hold slack as func. That run checks the flat
loader, the corner files and the summary, not duc4.

The annotation check was run on the lane's final netlist and extraction
under trial netlists of duc4, once from synthesis and once from the clock
tree stage, each with a top extraction made for the trial (one lumped
capacitance on each net). Every loaded net of the four lane copies was
annotated, and only ``fh_tag[2]`` was left unconstrained. The clock report
traced 39,081 sinks and tree nodes of both levels to the four clock ports.
The top's trial wires make its slack and arrivals meaningless, but they agree
with the clock tree stage's own log, which places the lanes' sinks at 551 to
862 ps against a top family at 379 to 393 ps::

  clk_div2   12828      0     587.3     607.7     20.5     638.1      47.6 60 / 450 FAIL insertion over
  clk_div4   18892     26     281.5     460.9    179.3     483.9     197.3 60 / 450 FAIL skew over

The worst setup path of that trial runs from the combiner's
``release_index`` (clk_core) to lane 2's ``u_control.lane_open`` (clk_div4),
-353.5 ps, and enters the lane through its port buffer ``input95``. The
worst hold path, -158.3 ps, lies inside lane 0, between ``u_halfband1`` and
``u_nco_mixer``.

The scan shift of the placed duc4 layout with the lane's placed netlist, and
again with the lane's final netlist under duc4's clock tree netlist, passed
on all 16 chains. The chains are those of the plan: chain 3l+k runs through
lane l's chain k (2,600 to 2,602 flops), chain 12 holds the top's 4,418
core-family flops, chain 13 runs through the clk_fh chain of every lane
(175 top flops and 4 x 100 in the lanes), and chains 14 and 15 hold 162 and
275 flops.

Negative tests
--------------

Each negative test feeds one check a bad input and passes only when the check
fails with the message it must give.

===========================  =================================  =============================================
negative test                input                              failure seen
===========================  =================================  =============================================
flat_slack                   duc release layout, 1,500 ps of    setup WNS -1458.0 ps, FAIL
                             extra setup uncertainty
flat_unconstrained           no endpoint allowed                FAIL 1 unconstrained endpoints
flat_missing_netlist         a netlist that does not exist      cannot read the netlist
flat_missing_spef            trial duc4, lane 0 without SPEF    FAIL 38392 loaded drivers lack parasitics
flat_clocks, flat_window     duc release layout, limits at 0,   FAIL 6 domains, 3,382 sinks outside the window
                             window at 200 ps
flat_crossings               limit at 0                         FAIL 6 directions over the limit
divider, xprop               duc4 RTL, phase shifted by one     25 of 25 runs failed, run without rst_ring_n
                             edge, rst_ring_n left out          failed
lane_pin_side                lane final, fh_write moved east    FAIL pin fh_write on east, west expected
lane_route_layer             lane final, a wire on M8           FAIL net _08852_ is routed on M8
duc4_pin_side, keepout       duc4 placed, fh_valid moved east,  FAIL pin fh_valid on east, FAIL row
                             a row against an output buffer     broken_row inside the 1.0 um keep-out
duc4_lane_orient             lane 1 turned MX                   FAIL lane 1 is placed MX, R0 expected
duc4_lane_abut               lane 1 moved one row south         FAIL lane 1 does not abut lane 0
duc4_clock_pin               clk_core moved a quarter across    FAIL clk_core is -187.866 um from the lanes'
                                                                east end
utilization, lane_figures    target 90% to 95%, no lane         FAIL starting utilization 65.8%, cannot read
                             figures                            the figures
scan                         chain 12 with two scan inputs      chain 12 FAIL, 15 chains pass; chain 13
                             swapped, chain 13 reported one     FAIL length 575, report 576
                             flop long
===========================  =================================  =============================================

The drop check failed on a copy of duc's own sign-off report given a share of
1.4% (``drop/VDD drops 1.469%``), and fails now on the missing reports of
both levels. Its negative test in ``make check-duc4-selftest`` needs those
reports and cannot pass yet.

duc's own checks were run again with the generalized scripts. ``make checks``
on the final layout, ``make check-selftest`` and ``make check-scan`` on the
placed layout and ``make check-scan`` on the final netlist all passed. The
floorplan check prints the same report as before on the final layout. On the
placed layout ``make checks`` fails the clock report, as the scripts of the
last commit do, because that layout has no clock tree.

Not run
-------

* Flat timing and clocks of duc4 itself. Its routing stopped with overflow,
  so there is no final netlist or extraction of duc4 yet.
* The drop of either level. Neither level has a whole sign-off report yet.
* The floorplan check of duc4's final layout. It passed on the placed layout.
* Scan shift on duc4's final netlist. It passed on the placed and clock tree
  netlists.

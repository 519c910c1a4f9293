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

This run took the first final layouts of both levels, written at 23:32 (lane)
and 00:35 (duc4), while both levels were still being closed. Neither level
had a whole sign-off report yet.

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
so the figure must be stated again once that mean is settled. TT takes the SS
extraction, because ASAP7 has one RC set.

The hierarchical instance path is written as it appears in the netlist, with
no escapes (``read_spef -path u_duc.gen_lane[0].u_lane``). The flat view is
linked from Liberty alone. With the LEFs read and the hierarchy kept, the
timer found the instance by ``get_cells`` but ``read_spef -path`` refused it
(STA-0276).

In that view the timer's ``get_fanout`` stops at the lanes' ports, so the
crossing endpoints that ``constraints/crossings.sdc`` looks up left out the
four flush-request synchronizers behind the lanes' ``fh_flush_request``
(117 clk_fh to clk_div4 endpoints instead of 121). Their paths were then
timed as single-cycle paths and gave the first run a hold slack of
-468.1 ps. The flat loader now continues the walk over the flattened nets,
and the figures below are from the second run.

Results
-------

Flat timing of the final layouts, in ps:

=====  ======  =========  ============  =========  ============
mode   corner  setup WNS  setup TNS     hold WNS   hold TNS
=====  ======  =========  ============  =========  ============
func   SS      -607.9     -3,232,591    -321.0     -301,715
func   TT      -181.6     -587,190      -278.3     -364,954
func   FF      +45.8      0             -257.8     -429,800
shift  SS      +2,203.1   0             -321.0     -302,112
shift  TT      +3,094.2   0             -278.3     -365,143
shift  FF      +3,344.0   0             -257.8     -430,102
=====  ======  =========  ============  =========  ============

Every loaded net of both levels was annotated (372 drivers without
parasitics, none with a load), and only ``fh_tag[2]`` was unconstrained. The
worst setup path runs in mission mode from ``scan_in[10]`` to lane 3's first
chain flop (``u_ramp.rise_word[2][15]``, pin SI), one clk_core cycle against
clk_div4, and arrives 1,671 ps after its launch edge through the chain of
hold buffers that repair put between the port and the lane. The worst hold
paths lie inside the lanes, between the two clk_div4 branches::

  Startpoint: u_duc.gen_lane[3].u_lane/u_queue.count[1][3]$_SDFFE_PP0P_
  Endpoint: u_duc.gen_lane[3].u_lane/u_input.debt[2][0]$_SDFFE_PP0P_
  u_duc.gen_lane[3].u_lane/u_input.debt[2][0]$_SDFFE_PP0P_/SI  841.69  520.65 -321.04 (VIOLATED)

The top feeds each lane's ``clk_lane_div4`` near 415 ps and its
``clk_div4_free`` near 688 ps (the clock tree stage's log), so a path from
a gated to an ungated register of one lane loses that difference in hold.
The clock report shows the same spread:

=========  ======  ======  ========  ========  ======  =========  ========
clock      flops   macros  earliest  latest    skew    derated    derated
                                                       insertion  skew
=========  ======  ======  ========  ========  ======  =========  ========
clk_core   4,046   4       312.9     339.8     26.9    356.8      45.1
clk_div2   12,828  0       644.1     739.9     95.8    776.9      127.7
clk_div4   18,892  26      339.6     820.4     480.9   861.4      515.9
clk_fh     690     8       164.0     187.1     23.1    196.5      36.1
clk_jesd   173     4       177.2     185.1     7.8     194.3      21.9
clk_ring   278     0       89.5      91.5      2.0     96.1       6.1
=========  ======  ======  ========  ========  ======  =========  ========

clk_div2 and clk_div4 fail skew and insertion, and every core-derived sink
lies outside the window of 284 to 314 ps. The crossing report fails every
direction among the three core clocks:

=========  =========  ======  =========  =============  =============  =========
launch     capture    paths   endpoints  launch ps      capture ps     skew ps
=========  =========  ======  =========  =============  =============  =========
clk_core   clk_div2   40,880  4,380      325.5..332.1   644.7..739.9   410.8
clk_core   clk_div4   60,910  9,183      314.9..332.9   339.6..819.1   493.5
clk_div2   clk_core   1,192   596        645.9..738.9   325.0..335.5   -410.1
clk_div2   clk_div4   1,352   520        644.1..739.9   471.9..818.8   -179.0
clk_div4   clk_core   614     307        340.3..817.6   314.7..335.4   -489.4
clk_div4   clk_div2   76,912  5,068      471.5..818.8   644.1..739.9   180.2
=========  =========  ======  =========  =============  =============  =========

The worst pair launches at the combiner's ``release_index[29]`` and captures
at lane 1's ``u_control.lane_rst_sn``.

=========================  ===================================  ==========================  =======
check                      layout                               figures                     verdict
=========================  ===================================  ==========================  =======
flat timing                duc4 and lane final                  table above                 FAIL
clocks, crossings          duc4 and lane final                  tables above, 493.5 ps      FAIL
divider, xprop             duc4 RTL                             25 of 25 runs, outputs      pass
                                                                known 20 ns after release
utilization                duc4 and lane floorplans             65.8% (41,768.5 um2 over    pass
                                                                276.048 x 230.040 um)
static drop                none                                 no sign-off report yet      FAIL
scan shift                 duc4 and lane final netlists         16 chains, 162 to 4,418     pass
                                                                flops
floorplan, lane            lane final                           740 pins, 4 chains,         pass
                                                                7,904 flops, M7 top
floorplan, duc4            duc4 final                           lanes 0.144 um apart, off   FAIL
                                                                the row grid
=========================  ===================================  ==========================  =======

The lanes of duc4's final layout stand R0 at x = 17.226 um, but 54.144 um
apart, so that their pins meet the top's tracks. They neither abut nor start
on a row of the core (row offsets 651.64 to 50.04). Everything else of that
floorplan passes: every pin on its edge, clk_core 0.018 um from the lanes'
east end, no row in a keep-out, and all 5,030 top flops on the chains of the
plan. A chain step may pass up to 200 buffers in duc4, because repair put
long hold-buffer chains between the scan ports and the lanes.

The chains are those of the plan: chain 3l+k runs through lane l's chain k
(2,600 to 2,602 flops), chain 12 holds the top's 4,418 core-family flops,
chain 13 runs through the clk_fh chain of every lane (175 top flops and
4 x 100 in the lanes), and chains 14 and 15 hold 162 and 275 flops.

Second layout of duc4
---------------------

duc4's final layout was written again at 01:03 with the same lane. The
checks were repeated on a copy of it, so that no file could change during a
session:

=====  =========  =========  =========  =========  =========  =========
mode   SS setup   SS hold    TT setup   TT hold    FF setup   FF hold
=====  =========  =========  =========  =========  =========  =========
func   -239.0     -327.8     +16.3      -247.6     +159.6     -199.8
shift  +1,904.6   -327.8     +2,820.5   -247.6     +3,318.6   -199.8
=====  =========  =========  =========  =========  =========  =========

The worst setup path now runs from ``u_clock_reset.divided_release`` to lane
1's ``u_halfband1.written[3]``, and the worst hold path lies inside lane 0,
from ``u_halfband1`` (clk_div4) to ``u_nco_mixer`` (clk_div2). clk_div4 now
spans 325.5 to 468.5 ps, but clk_div2 arrives at 665.1 to 765.3 ps against
337.5 to 362.9 ps for clk_core, so the worst crossing skew is 416.4 ps
(clk_core to clk_div2). The lanes stand as before, 0.144 um apart.

A negative test of the crossing report ran while that layout was written,
and read a netlist and an extraction of two different layouts. It failed on
2,239 loaded drivers without parasitics, which its pattern accepts as well.

Before the final layouts existed, the flat loader was tried on duc's release
layout read as one level. It gave setup +19.7, +229.1 and +319.5 ps and hold
+30.8, +18.3 and +11.2 ps in func at SS, TT and FF, within 6 ps of that
layout's sign-off run, and the clock and crossing reports printed the same
table from the netlist and SPEF as from the layout database.

Negative tests
--------------

Each negative test feeds one check a bad input and passes only when the check
fails with the message it must give.

===========================  =================================  =============================================
negative test                input                              failure seen
===========================  =================================  =============================================
flat_slack                   duc4 final, 1,500 ps of extra      setup WNS -2019.0 ps, FAIL
                             setup uncertainty
flat_unconstrained           duc4 final, no endpoint allowed    FAIL 1 unconstrained endpoints
flat_missing_netlist         a netlist that does not exist      cannot read the netlist
flat_missing_spef            duc4 final, lane 0 without SPEF    FAIL 43275 loaded drivers lack parasitics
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

On the final layouts the slack and clock tests fail on the good input too,
so there they show only that the check reaches its verdict. They were seen
to fail against a passing input on duc's release layout, read as one level
(setup WNS -1458.0 ps with the extra uncertainty). The drop check failed on a copy of duc's own sign-off report given a share of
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

* The drop of either level. Neither level has a whole sign-off report yet.
* A run after a fix of the lane clock feeds. The failures above belong to
  the layouts of 00:35 and 01:03 and are for duc4's clock tree to close.

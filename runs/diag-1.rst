Flat timing of duc4 against the lane alone
==========================================

The flat timing of run checks-duc4-3 missed by 9.5 ps of setup at SS and
2.9 ps of hold at FF, all on paths inside the lanes, although the lane alone
had passed with +3.3 and +9.8 ps (run lane-3). This run timed the worst flat
paths again, each in the flat layout of runs lane-3 and duc4-3 and in the
lane alone with the lane's own constraints, both in the layout tool's timer
on the same netlists and SPEF, and split each loss by its cause. The scripts
were one-off timing sessions and are not kept. Slacks are in ps.

==============================================  =====  ======  =====  ======================================
path (lane, launch to capture)                  check  alone   flat   loss
==============================================  =====  ======  =====  ======================================
3, ``u_halfband2.pair_i[0][0]`` to              setup  +8.9    -9.5   18.1 at one majority gate whose
``result_i[3]``, clk_div2 to clk_div2           SS                    inputs the timer took as switching
                                                                      together, 0.3 other
1, ``u_nco_mixer`` to ``stage_point[6][39]``,   setup  +8.4    -4.3   12.2 at one full adder, as above,
clk_div2 to clk_div2                            SS                    0.5 other
3, ``u_combiner.release_index[24]`` (top) to    setup  +27.1   -4.2   22.4 at two gates, as above; the rest
``u_control.lane_open``, clk_core to clk_div4   SS     budget         on the top's side (a 154 ps edge into
                                                                      the lane pin)
0, ``u_control.stream_frequency[6]`` to         hold   +19.2   -2.9   22.0: the clk_div2 port delivered
``u_nco_mixer.frequency[0][11]`` (scan-in),     FF                    9.6 later than ``clk_div4_free``,
clk_div4 to clk_div2                                                  and 12.4 between the late and early
                                                                      arrival of the free port
0, ``u_control`` to                             hold   +20.6   -1.5   22.1, as above
``u_lane_handoff.presented_data[8]``            FF
(scan-in), clk_div4 to clk_div2
==============================================  =====  ======  =====  ======================================

Two causes stand out.

The setup misses between registers of one port are not clock effects. Their
clock paths part inside the lane, so common path pessimism removal takes the
top's delivery out of them, and their data paths are the same cells with the
same loads. One gate on each path grew by 12 to 18 ps in the flat session
only: the layout tool's timer counts the inputs of a gate that carry one
signal as switching together when their arrival windows meet, and the flat
clocks widen those windows. The sign-off command's timer takes a gate's
inputs one at a time, and the flat checks stand in for its timing of the
whole hierarchy, so the flat checks now do the same (``tools/flat_timer.tcl``).
With that, the same layouts read -4.0 ps of setup at SS, on the ``lane_open``
path alone, and +0.2 ps of hold at SS.

The hold misses are clock effects. A path between two of a lane's ports has
launch and capture clocks that part at the top's root, so the whole delivery
is unshared, and the top delivers the three ports apart on purpose, each
matched to the lane's own insertion of that port. On the lane's clock ports,
from the ``clk_core`` pin, with the derates of the constraints:

======  =====================  =====================  =====================  ==========
corner  ``clk_div4_free``      ``clk_lane_div4``      ``clk_lane_div2``      slew
        late / early           late / early           late / early
======  =====================  =====================  =====================  ==========
SS      116.4-145.5 /          128.4-145.1 /          128.5-145.1 /          12.3-25.4
        93.4-117.3             104.8-119.3            106.7-120.2
TT      83.4-104.3 /           91.8-104.3 /           92.8-104.5 /           9.0-16.3
        67.5-84.9              75.7-86.7              77.5-87.2
FF      66.2-82.1 /            72.7-82.8 /            73.9-82.7 /            7.6-11.6
        53.9-67.4              60.2-69.1              61.9-69.3
======  =====================  =====================  =====================  ==========

The late and early arrivals of one port lie 20 to 28 ps apart at SS, where the
5% derate alone would give about 14 ps, because the early and late edges of
the branches also differ in slew. Lanes 0 and 3 get their ``clk_div4_free``
port 12 to 17 ps before the other two. The ports' slew (12 to 25 ps at SS)
moves a port's whole branch by a few ps, and not the paths between two ports
by more than 2 ps.

The largest figure over the four lanes for each pair of ports, the launch
port's late arrival less the capture port's early arrival for setup and the
converse for hold, is the context that the lane is now closed against
(specification, Lane clock context). Timed with figures 5 ps smaller than
those, the lane of run lane-3 had 137 setup endpoints down to -8.2 ps between
its two clk_div4 ports at SS and 525 hold endpoints down to -20.6 ps at FF,
which the lane's own repair can close: the lane built against the context
(run lane-4) added about 640 hold buffers at the tree stage and closed with
setup to spare. Cloning each lane's gates beside its pins, which would
shorten the unshared delivery, was therefore not needed.

Not run: the sign-off command's timer on the flat hierarchy, which it does
not offer, so the split above rests on the layout tool's timer.

Where clk_div4's spread comes from
==================================

In run checks-duc4-4 the flat clock report gave clk_div4 a span of 36.5 /
41.7 / 46.1 ps at SS / TT / FF without derate, against 16 to 19 ps for
clk_core and clk_div2, and a derated skew of 61.2 / 58.3 / 59.9 ps against the
specification's 60 ps. This run split that span on the same final layouts of
runs lane-4 and duc4-4, with both levels' netlists and SPEF, by
``checks/clock_spread.tcl``. The script takes the clock report's settings and
runs one corner a session (about 1.5 minutes on 4 threads). It traces every
clk_div4 sink up to the ``clk_core`` pin and groups it by the lane branch
buffer above it or, for the top's own sinks, by the last clock gate. Each
group has a root (the lane's first clock cell, or the gate's output) and a
middle halfway between its earliest and latest sink. The script gave the
clock report's figures exactly, the derated skew of the extreme pair
included::

  clock_spread: clk_div4 at SS, sinks 286.1 to 322.6 ps, span 36.5 ps
      earliest u_duc.gen_lane[2].u_lane/u_queue.queue_memory.gen_64x256.u_macro/clk (u_duc.gen_lane[2].u_lane/clk_lane_div4)
      latest u_duc.gen_lane[3].u_lane/u_input.descriptor_low[1]$_DFFE_PP_/CLK (u_duc.gen_lane[3].u_lane/clk_div4_free)
      middles apart 26.2 ps, half the latest group's spread 3.1 ps, half the earliest group's 7.1 ps
      the two with the 5% derates after CPPR: 61.2 ps, parting at u_duc.u_clock_reset.u_gate_div4.u_cell/GCLK (57.2 ps)

Branches
--------

Each lane port is fed from its gate by a delay chain of LVT buffers and a
BUFx16f_SL branch buffer. Every gate is an ICGx4_SL, and the four
``clk_div4_free`` branches share ``u_gate_div4_free`` with the top's own
clk_div4 tree. Lanes 0 and 3 lie about 80 um from the root, so their branches
carry 12 to 16 ps of wire, against 2 to 4 ps for lanes 1 and 2. Chain and
wire delays are given at SS / FF, and the arrival at the lane's first clock
cell at SS / TT / FF, in ps:

==============  ====  ==============  ===========  ===========  ===========  ====================
buffer          lane  port            chain cells  chain delay  branch wire  at the lane
==============  ====  ==============  ===========  ===========  ===========  ====================
clkbuf_lane_0   0     clk_div4_free   none         0 / 0        12.2 / 11.7  121.5 / 90.6 / 74.5
clkbuf_lane_1   0     clk_lane_div4   1 BUFx6f_L   18.2 / 10.2  14.5 / 14.3  131.4 / 98.6 / 81.6
clkbuf_lane_2   0     clk_lane_div2   1 BUFx3_L    21.6 / 11.9  12.1 / 11.7  130.0 / 96.6 / 79.0
clkbuf_lane_3   1     clk_div4_free   1 BUFx3_L    25.3 / 13.6  2.5 / 2.4    134.7 / 97.7 / 78.1
clkbuf_lane_4   1     clk_lane_div4   1 BUFx4_L    30.1 / 17.0  3.2 / 3.3    134.7 / 98.4 / 79.3
clkbuf_lane_5   1     clk_lane_div2   2 BUFx6f_L   34.1 / 19.2  4.2 / 4.0    133.8 / 97.9 / 78.8
clkbuf_lane_6   2     clk_div4_free   2 BUFx6f_L   37.3 / 20.6  3.0 / 2.9    145.8 / 106.3 / 85.2
clkbuf_lane_7   2     clk_lane_div4   1 BUFx4_L    28.6 / 16.4  3.8 / 3.8    131.0 / 95.6 / 77.1
clkbuf_lane_8   2     clk_lane_div2   1 BUFx4_L    27.8 / 16.1  2.8 / 2.7    125.5 / 91.7 / 73.7
clkbuf_lane_9   3     clk_div4_free   1 BUFx6f_L   21.2 / 11.6  13.2 / 12.6  141.0 / 105.0 / 85.9
clkbuf_lane_10  3     clk_lane_div4   1 BUFx6f_L   18.6 / 10.3  15.6 / 15.4  134.4 / 101.1 / 83.9
clkbuf_lane_11  3     clk_lane_div2   1 BUFx6f_L   19.9 / 10.9  13.4 / 12.8  131.9 / 98.6 / 81.0
==============  ====  ==============  ===========  ===========  ===========  ====================

The branch buffers take 17.8 to 22.1 ps at SS and 11.2 to 12.9 ps at FF.

Groups and the split
--------------------

The middle of each clk_div4 group, in ps, with the spread of its own sinks:

==============================  =================  =================  =================
group                           SS                 TT                 FF
==============================  =================  =================  =================
top, 406 sinks                  295.2, 16.1        214.6, 13.8        170.6, 13.0
lane 0 ``clk_div4_free``        299.6, 6.3         230.8, 7.6         194.0, 9.2
lane 0 ``clk_lane_div4``        298.0, 14.3        230.0, 10.4        194.4, 9.5
lane 1 ``clk_div4_free``        306.3, 6.3         232.7, 7.6         193.4, 9.2
lane 1 ``clk_lane_div4``        296.6, 14.3        226.3, 10.4        189.3, 9.5
lane 2 ``clk_div4_free``        317.6, 6.3         241.5, 7.6         200.6, 9.2
lane 2 ``clk_lane_div4``        293.3, 14.3        223.8, 10.4        187.2, 9.5
lane 3 ``clk_div4_free``        319.5, 6.3         245.5, 7.6         205.6, 9.2
lane 3 ``clk_lane_div4``        301.3, 14.3        232.7, 10.4        196.8, 9.5
mean of the eight lane groups   304.0              232.9              195.2
==============================  =================  =================  =================

The span is the latest group's top less the earliest group's bottom, which is
the distance between the two groups' middles plus half of each group's
spread. That distance is split at the mean of the lane groups: the lane
groups' offsets from it are the branches' share (a), and the top's offset
from it the top's share (c). Half the spread of a lane group is the lane
trees' share (b), and half the top's spread goes to (c).

======  =====  ==========================  ===============  ==========  ===========  ===========
corner  span   earliest / latest group     (a) branches     (b) lane    (c) top's    derated
                                                            trees       own sinks    skew
======  =====  ==========================  ===============  ==========  ===========  ===========
SS      36.5   lane 2 ``clk_lane_div4`` /  26.2             10.3        none         61.2
               lane 3 ``clk_div4_free``
TT      41.7   top / lane 3                12.6             3.8         25.3         58.3
               ``clk_div4_free``
FF      46.1   top / lane 3                10.4             4.6         31.1         59.9
               ``clk_div4_free``
======  =====  ==========================  ===============  ==========  ===========  ===========

At SS the branches dominate: lane 3's and lane 2's ``clk_div4_free`` groups
stand 15.5 and 13.6 ps after the lanes' mean, and lane 2's ``clk_lane_div4``
group 10.7 ps before it. The top's own sinks start at 287.1 ps, 1.0 ps after
the earliest, so they take no part there. At TT and FF the top's own sinks
are the earliest, and the top's share is most of the span. The branches'
share falls from SS to FF. For comparison, clk_div2, whose sinks all stand in
the lanes behind one port each, spans 18.9 ps at SS and 17.8 ps at FF
(``CHECK_SPREAD_CLOCK=clk_div2``). The derate adds 24.7 ps to the span at SS
and 13.8 ps at FF, so the derated skew is worst at SS although the span is
widest at FF.

Why the branches miss at SS
---------------------------

The ECO's balance measured a lane group as its pin's arrival plus the lane's
middle insertion from the lane's SS model, taken as the mean of the three
ports' middles (``flow/duc4/lane_clock.tcl``). The lane's own tree is not
balanced that closely. Its model gives ``clk_div4_free`` 169.1 ps,
``clk_lane_div4`` 160.0 ps and ``clk_lane_div2`` 167.3 ps at 15 ps of slew
(175.7, 164.3 and 173.5 ps at 45 ps), so a ``clk_div4_free`` group lands 3.6
to 4.5 ps after what the balance sees and a ``clk_lane_div4`` group 5.5 to
6.9 ps before it. The seven balanced clk_div4 branches stand as follows, as
the ECO's balance reported them after its second pass and on the flat layout:

==============  ======================  =============  ==========
buffer          port                    balance (ps)   flat (ps)
==============  ======================  =============  ==========
clkbuf_lane_1   lane 0 clk_lane_div4    302.8          298.0
clkbuf_lane_3   lane 1 clk_div4_free    299.9          306.3
clkbuf_lane_4   lane 1 clk_lane_div4    299.9          296.6
clkbuf_lane_6   lane 2 clk_div4_free    311.2          317.6
clkbuf_lane_7   lane 2 clk_lane_div4    296.6          293.3
clkbuf_lane_9   lane 3 clk_div4_free    312.3          319.5
clkbuf_lane_10  lane 3 clk_lane_div4    306.2          301.3
==============  ======================  =============  ==========

The two late groups were already late by the balance's own figure. On this
layout it removed a buffer only when the chain stood later than half that
buffer's delay plus 2 ps. Lane 3's chain is one BUFx6f_L of 21.2 ps, so the
threshold was about 312.6 ps, and the chain was kept at 312.0 ps. Lane 2's
chain of two BUFx6f_L stood at 310.7 ps against about 311.3 ps, and no size
of its buffers brought it nearer. The port offsets above then add 6 to 7 ps
to both. ``clkbuf_lane_0`` had no chain and was not balanced. Commit a4a672a
has since made the balance trim every chain, ``clkbuf_lane_0`` included, by
sizes and threshold flavours. It still measures each port at the mean of the
three, and a chain cell that it turns to RVT will scale from SS to FF more
than the LVT cell did (next section).

Why the span grows from SS to FF
--------------------------------

The ECO balanced at SS only, and the groups reach their SS arrival by
different kinds of delay. The table gives the cell delay by threshold flavour
and the wire delay on the path to three sinks, in ps at SS / FF (the top's
and lane 3's figures are for the earliest or latest sink at each corner,
which differ between SS and FF):

===============================  ===============  ===============  ===============
part of the path                 top, earliest    lane 2           lane 3
                                 sink             clk_lane_div4,   clk_div4_free,
                                                  queue macro      latest sink
===============================  ===============  ===============  ===============
SLVT cells in the top            61.5 / 34.9      73.3 / 42.4      80.7 / 46.4
(gates, branch buffer)
LVT delay chain                  82.2 / 44.6      28.6 / 16.4      21.2 / 11.6
other LVT cells in the top       100.8 / 46.5     none             none
(the top's tree)
wire in the top                  42.6 / 38.1      29.1 / 18.3      39.0 / 27.8
SLVT cells in the lane           none             92.0 / 53.4      153.7 / 89.3
LVT cells in the lane            none             25.2 / 14.4      none
(macro clock buffer)
wire in the lane                 none             37.9 / 37.6      27.9 / 35.1
total                            287.1 / 164.1    286.1 / 182.5    322.6 / 210.2
===============================  ===============  ===============  ===============

From SS to FF the SLVT cells fall to 0.57 to 0.58 of their delay, the LVT
delay and macro clock buffers to 0.54 to 0.57, the LVT buffers of the top's
tree to 0.46 to 0.51, and the wires to 0.6 to 1.0 of theirs (ASAP7 has one RC
set). The kit's buffer tables order the flavours alike: at one table point
BUFx4, BUFx6f and BUFx16f fall to 0.54 to 0.56 in RVT, 0.57 to 0.60 in LVT
and 0.60 to 0.63 in SLVT. The top's own clk_div4 path is 64% LVT cells at SS
(its delay chain of four and its tree's buffers) and 15% wire, while a lane
sink's path is 58 to 75% SLVT cells, up to 19% LVT cells and 21 to 25% wire.
The top's middle therefore falls from 8.8 ps before the lanes' mean at SS to
18.4 ps before it at TT and 24.6 ps at FF. That is more than the span grows,
because the branches' share shrinks with their LVT chains at the same time.
Lane 3's ``clk_div4_free`` group stays the latest at every corner, with 13 ps
of branch wire that does not scale.

What was not measured
---------------------

The split uses rising arrivals without derate, as the clock report does, and
the derate only for the extreme pair. The cell and wire delays are the
timer's split of each stage, in which the driver's load counts with the cell.
The top's and lane 3's paths at SS and FF end at different sinks, because the
earliest and latest sink change with the corner. The lane model's port
middles were read once from the lane's SS model with the flow's own table
reader, and the flavours' scaling from the kit's tables, and neither is part
of the script. No layout was changed, so neither a balance on each port's own
middle nor an SLVT tree for the top's own clk_div4 sinks was tried. The
script fails on a lane port that does not exist: with ``clk_lane_div8`` among
the ports, it stopped with ``clock_spread: FAIL no lane clock pin
u_duc.gen_lane[0].u_lane/clk_lane_div8`` and exit 1.
After the trim (run duc4-5)
---------------------------

``make check-duc4-clock-spread`` on the layouts of runs lane-4 and duc4-5:

======  ===========  ========================  =======================  ========
corner  span (ps)    lane groups' middles      earliest sink            derated
======  ===========  ========================  =======================  ========
SS      26.3 (36.5)  292.9 to 308.9 (16.0)     lane 3 queue macro,      50.2
                                               behind clk_lane_div4
TT      25.3 (41.7)  226.2 to 236.6 (10.4)     top ramp table macro     41.7
FF      32.3 (46.1)  190.1 to 199.0 (8.9)      top ramp table macro     45.9
======  ===========  ========================  =======================  ========

Figures in brackets are those of run duc4-4. At SS the branches now sit
within 5 ps of their targets, and what is left between the lane groups is
the in-step delivery: each lane's ``clk_div4_free`` sinks stand 6 to 7 ps
above the three ports' mean middle and its ``clk_lane_div4`` sinks 4 to 5 ps
below it. The top's own clk_div4 sinks span 12.3 ps around 300.4 ps at SS.
At TT and FF the top's sinks still fall behind the lanes' (their LVT tree
shrinks more than the lanes' SLVT trees), and the earliest sink is the
top's falling ramp table.

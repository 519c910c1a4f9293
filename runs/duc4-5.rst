duc4 with trimmed clock chains and a held east column
=====================================================

Run checks-duc4-4 left two misses of the project's own checks on duc4. The
flat clock report failed at SS: clk_div4 spanned 286.1 to 322.6 ps against
the window of 300 +/- 15 ps, its derated skew was 61.2 ps against 60 ps, and
two setup figures of the lane's clock context were over. The floorplan check
found one core-family register 2.1 um west of the east column. Run
clock-spread-1 split the span: at SS the twelve lane branches made 26.2 ps
of it, because the ECO's balance moved a branch by a whole delay buffer
(about 20 ps) or by a few ps of sizing, and the branches ended at 290.8 to
312.3 ps. The lane of run lane-4 was kept: every stage of the lane ran again
on the changed scripts and published nothing new (final DEF sha256
3b424c9a..., as signed off).

Cause and fix
-------------

The kit's three threshold-voltage flavours of a cell share its footprint and
pins. On the routed layout of run duc4-4 a swap of one chain cell moved its
branch by 3 to 9 ps with no wire changed (L to SL -3 to -5 ps, L to R +5 to
+9 ps, the branch buffer SL to L +4 ps). The ECO's balance now ends with a
trim: once the routes are final, every mix of flavours over a chain's delay
buffers and its branch buffer is timed and the nearest to 300 ps stays. A
delay buffer is taken out only when the chain without it, with the room of
its sizes and flavours, comes nearer the target than the whole chain can,
and two more passes on the ECO's own routes repeat that with the flavours'
room, because each round of routes moved a branch by up to 11 ps. The top's
own trees are measured at the middle of their earliest and latest sinks and
narrowed by the flavours of the buffers above those sinks. A last repair
mends the paths that the trim's clock moves break. duc4's placement holds
the east column as a region of the core-family registers and every cell
standing in it, but only while the legalizer runs (``flow/duc4/regions.tcl``).

Builds
------

1. Trim alone, on run duc4-4's routed layout (scratch, not signed off):
   branches 295.1 to 302.0 ps, clock report PASS at SS, TT and FF (clk_div4
   286.6 to 312.0 ps, derated skew 49.4 / 48.8 / 50.6 ps).
2. East column kept as a region in the database: the tree builder put the
   top's tree at 264 to 525 ps (193 to 254 ps before) and global routing
   overflowed in the south strip beside the column. Dropped.
3. Region only while legalizing: the tree stage left the family at 331 ps,
   the routes after the ECO's second pass moved five branches to 312 to
   320 ps, and the trim reached 308.5 to 316.3 ps. Stopped before checks.
4. Two later passes that can take a buffer out: branches 297.9 to 302.6 ps,
   but the top's own clk_div4 tree was 32 ps wide and 40 of its sinks
   arrived at 273.7 ps (clock report FAIL), and the trim's clock moves left
   one combiner path into lane 3 at -3.1 ps (flat SS).
5. Top trees narrowed and centred, and the mend after the trim: the layout
   of this record. The ECO log::

     clock_balance: narrow, ..._gate_div4_free_u_cell: clkbuf_leaf_15__06908_ from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, 18.5 to 13.5 ps wide
     eco: timing mended after the trim, 562 nets routed again
     clock_balance: after the mend: clkbuf_lane_0 ... clkbuf_lane_11 at 298.1 to 302.5 ps
     eco: worst setup 13.5 ps, worst hold 7.1 ps, 0 slew and 0 capacitance misses after the ECO

Results
-------

Flat checks of ``make checks-duc4`` on the lane of run lane-4 and duc4's
final layout (DEF sha256 6fd1b41d...), without derate unless stated:

===================================  =====================  =====================
figure                               checks-duc4-4          duc4-5
===================================  =====================  =====================
lane branches, ECO's measure         290.8 to 312.3 ps      298.1 to 302.5 ps
clk_div4 sinks, SS                   286.1 to 322.6 ps      285.8 to 312.0 ps
clk_div4 span SS / TT / FF           36.5 / 41.7 / 46.1 ps  26.3 / 25.3 / 32.3 ps
clk_div4 derated skew SS / TT / FF   61.2 / 58.3 / 59.9 ps  50.2 / 41.7 / 45.9 ps
clk_core derated skew SS             45.6 ps                37.7 ps
clk_div2 derated skew SS             43.7 ps                33.0 ps
derated insertion, worst SS          338.8 ps               327.6 ps
crossing skew SS / TT / FF           26.0 / 36.3 / 42.1 ps  20.2 / 23.5 / 31.6 ps
lane context, setup SS               2 figures over         met, worst 28.5 of
                                                            31.1 ps
lane context, hold FF                met                    met, worst 15.7 of
                                                            19.4 ps
core-family registers in the column  4,449 of 4,450         4,450 of 4,450
flat setup func SS / TT / FF         +9.2 / +184.6 / +254.8 +14.4 / +202.2 / +275.7
flat hold func SS / TT / FF          +34.9 / +20.6 / +10.6  +30.5 / +20.6 / +7.1
===================================  =====================  =====================

The earliest clk_div4 sink at SS is a queue macro of lane 3 behind
``clk_lane_div4``, 0.8 ps inside the window: the balance delivers a lane's
three ports in step at the mean of their middles, and the lane's tree puts
its ``clk_lane_div4`` macros 14 ps before its latest sinks. That room is
small and is listed as a weakness in the README.

Sign-off
--------

``signoff run signoff/duc4.toml --record`` on this layout, with the lane of
run lane-4::

  SIGNOFF PASS duc4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===============  ===============
figure                      duc4-4           duc4-5
==========================  ===============  ===============
setup, func, SS / TT / FF   +17.1 ps at SS   +25.3 / +211.3
                                             / +282.4 ps
hold, func, worst (FF)      +11.6 ps         +5.9 ps
static IR drop, top         0.89%            0.89%
own synthesized cells       17,954           17,954
power, workload, TT         121.0 mW         121.1 mW
mutants, all / control      93.3% / 85%      93.3% / 85%
SLVT share, flat            11.4%            11.3%
==========================  ===============  ===============

``make checks-duc4`` passed every check on the same layouts: flat timing in
both modes at SS, TT and FF, the clock and crossing reports at every corner,
the clock spread report, the crosstalk estimate (below), the divider phase,
the four-state reset, utilization (65.8%) and the drop shares (0.540% and
0.888%, 1.427% together against 3%), the SLVT share, the scan shift of 16
chains and the floorplan check of both levels. The drop-share check first
ran while the sign-off run was rewriting its report and failed on the
missing report, as it should, and passed when run again after it.

Crosstalk
---------

The crosstalk estimate of run crosstalk-1, on this layout: with the layout
tool's switching-neighbour term, setup at SS through the lanes' pins falls
from +17.5 to -947.5 ps on 10,710 endpoints (the frame timer's lockstep loop
into lane 3's ``window_end``), and hold at FF from +33.8 to -4.3 ps on
``scan_in[11]`` into lane 3's chain in mission mode. No limit covers it and
the estimate counts every neighbour as switching against the victim; the
README lists it as a weakness.

What was not done
-----------------

The branches were not rebuilt from like cells with like shares of wire. The
trim mixes flavours, and from SS to FF an RVT cell shrinks more than an
SLVT one, so a balance struck at SS moves at FF; the FF span grew from 25.3
to 32.3 ps, mostly from the top's own LVT tree (run clock-spread-1), and
stays inside the limits. The lane's three ports were not balanced inside the
lane, because the branches, not the lane, made most of the span, so the
clock structure is unchanged and no review was held. The hold slack at FF
fell from +11.6 to +5.9 ps in sign-off. The ECO repairs hold to a margin of
5 ps in its own view (+7.1 ps after the mend), and this layout's clock moves
left less above that margin than those of run duc4-4.

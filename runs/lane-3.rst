Lane clock tree and east-edge pins
==================================

Run lane-3 rebuilt the lane from synthesis with ``make lane-views`` on 8
threads under the new clock plan of duc4, and ran ``signoff run
signoff/lane.toml --record`` on it whole. Three changes came in:

* Every pin but the fronthaul ones, ``clk_fh``, ``rst_fh_sn`` and the clk_fh
  scan chain moved to the east edge (574 pins there, 166 on the west), with
  the three core-family clock ports on M4 at the middle of the edge.
* The boundary budgets carry the 30 ps clock window, the lockstep loop's pins
  have budgets derived together (specification, Lockstep loop), and the
  core-family scan ports keep the combiner's share of a clk_core cycle,
  because they meet duc4's scan ports directly.
* The clock tree, below.

Clock tree
----------

The lane's clock report on the layout of run lane-2, routed, SS, extracted,
no derate, gave for its largest branch (``clk_lane_div4``, 3,835 sinks)::

  level 0: 1 buffer  BUFx12f   outputs at  27 ps  (delay buffer after the port)
  level 1: 1 buffer  BUFx12f   87 um     at  62 ps
  level 2: 1 buffer  BUFx12f   91 um     at 102 ps
  level 3: 3 buffers           152 um    at 140-149 ps
  level 4: 14 buffers          202 um    at 174-183 ps
  level 5: 186 buffers         852 um    at 191-220 ps
  level 6: 3,834 sinks         3,309 um

Each level of LVT buffers took 30 to 40 ps, and the trunk's long nets ran on
the layers that the router chose, mostly M4 and M5. The other two branches
were delayed at their ports by 42 ps (``clk_div4_free``) and 72 ps
(``clk_lane_div2``) to meet this one. The tree builder's own estimate agreed
within 10%, so the choices below were judged at the clock tree stage on one
placement, on the estimated wires.

=====================================================  ======================
tree at the clock tree stage (latest branch, SS)       sinks at (ps)
=====================================================  ======================
tree from the ports, LVT, M2-M7 (as in lane-2)         229 to 241
buffered trunk to the band's centre, two taps, LVT     267 to 280
as the first, larger buffers, looser slew              249 to 276
as the first, BUFx12f to BUFx24 only                   246 to 269
as the fourth, in SLVT                                 208 to 236
trunk and taps with BUFx12f to BUFx24                  225 to 280
tree from the ports, upper nets on M6 and M7           194 to 214
tree from the ports, M6 and M7, SLVT buffers           169 to 180
=====================================================  ======================

The buffered trunk added a level without shortening the leaf trees, which
still took four to five levels over half the band. What moved the arrival was
resistance and cell speed: the upper nets on M6 and M7, with about 40% less
resistance per micron than M5, and SLVT buffers. The last row was taken
(``flow/lane/cts.tcl``, with the clock layers in ``flow/lane/routing.tcl``,
which the route and ECO stages read). The clock buffers add a few hundred
SLVT cells to the lane. After routing and the ECO the report reads::

  clk_lane_div4
  level 0: 1 buffer  BUFx12f_SL   3 um     at  24 ps
  level 1: 1 buffer  BUFx12f_SL   147 um   at  71 ps
  level 2: 5 buffers              239 um   at 107-113 ps
  level 3: 13 buffers             277 um   at 134-140 ps
  level 4: 166 buffers            830 um   at 163-170 ps
  level 5: 3,835 sinks            3,302 um

  clock_balance: after the ECO: family from 164.1 to 174.5 ps, spread 10.4 ps

The model's clock-tree arcs at SS (sharpest input edge) are 153.5 to 167.2 ps
on ``clk_div4_free``, 146.9 to 161.8 ps on ``clk_lane_div4`` and 150.7 to
165.8 ps on ``clk_lane_div2``, within the lane's 180 ps and with 14 to 15 ps
between the earliest and the latest sink of each port.

Timing models
-------------

The models of run lane-2 gave ``clk_lane_div4`` no arcs at all: the timing
model writer gives clock-tree arcs to a clock's first port only, and clk_div4
is defined on both ``clk_div4_free`` and ``clk_lane_div4``. The views now read
the lane's SDC with a clock of its own on ``clk_lane_div4``
(``clocks_by_port``, constraints/lane/clocks.sdc), and every one of the three
ports has minimum and maximum clock-tree-path arcs in all six models. The
sign-off configuration and the mode SDCs keep the one clk_div4.

Sign-off
--------

The first whole run failed on ``sdc`` alone: the configuration's port
budgets still named the old 40% budgets on ``frame_timer``, ``index_go`` and
``lane_ready``, and the SDC's new values are looser there. The configuration
now lists every budget of the constraints (signoff/lane.toml). The scan
entries name each pin, because the configuration's names take brackets as
they stand. The second run is recorded here.

::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================  ==================  ==================
figure                            lane-2              lane-3
================================  ==================  ==================
verdict                           PASS                PASS
setup, func, SS                   +27.6 ps            +3.3 ps
hold, FF                          +10.7 ps            +9.8 ps
clock latency / skew, SS          212 / 12.3 ps       170 / 11.5 ps
port skew                         n/a                 5.5 ps
static drop, worst rail           0.54%               0.54% (1.5% share)
synthesized cells                 35,123              34,898
die                               240.192 x 54.0 um   239.706 x 54.0 um
power, workload, TT               19.9 mW             20.0 mW
================================  ==================  ==================

The setup slack fell to 3.3 ps because every boundary budget now carries the
30 ps window, and the lockstep loop's index add and compare has 1,644 ps
where it had 1,778. The core resets, with 420 ps inside the lane for their
fan-out, missed by 224 ps at placement and were closed by the repair after
the clock tree.

``runs/lane-layout.png`` is ``make build/lane/lane_final.png``
(``flow/lane/picture.tcl``) reduced to 1,400 pixels wide: the six macros west
to east, the fronthaul pins on the west edge, and the east edge's pins with
the three clock ports at its middle.

Not run: the lane's own flat clock report. Its sinks are judged with duc4's
on the flat layout (run checks-duc4-3).

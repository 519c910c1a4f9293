duc4 on the east clock root
===========================

Run duc4-3 rebuilt duc4 from synthesis with ``make duc4-views`` on 8 threads
with the lane of run lane-3, under the changed plan: the clock root on the
east edge at the middle of the lane stack, every core-family register of the
top in the east column, the lanes fed first by branches of their own, and the
lanes at a pitch of 54.144 um with blockages over the gaps. The stages were
judged one at a time, at placement, at the clock tree and on the routed
database, and restarted from the stage that changed. The sign-off run and
the flat checks judged the last layout.

Floorplan
---------

The floorplan derives the west column from the fronthaul nets that run up
and down it (247 nets on half of 64.2 vertical tracks per um: 7.722 um), and
gives the east column the rest, 28.026 um. The ramp tables moved from the
west column to the east edge beside the output buffers, pins facing west,
around a 4 um gap at the middle of the stack where ``clk_core`` and
``rst_core_n`` enter. The die is 277.614 x 231.660 um (64,312 um2, goal
64,700).

Placement
---------

Three placements decided the fences, all with the lane's early views:

==========================================  ============  ============  ============
placement (SS, ideal clocks, flow SDC)      clk_core      clk_div4      clk_div2
==========================================  ============  ============  ============
core-family registers fenced east, 0.70     -446 ps       -416 ps       -337 ps
the same at a density of 0.85               -642 ps       -524 ps       -243 ps
registers and their logic cones fenced      -1.5 ps       -104.5 ps     +47.3 ps
through both placements, 0.85
==========================================  ============  ============  ============

The placer keeps every cell that is not in a fence out of it. With only the
registers fenced, their logic went to the south strip, up to 200 um west of
the east column (2,185 um2 of cells there, 67% of its rows), and the
combiner's paths ran there and back. The fences now take the logic cones
that feed their registers, memories, lane pins and ports, and port buffers
join the fence of the cells they serve. After both placements the fences
come off, so that repair cells may stand anywhere. The east column then holds
3,059 um2 of cells, 78% of its rows, and the south strip 147 um2.

Clock tree
----------

The first trees showed three faults, each mended at its cause:

* The lanes' clock pins read 700 to 1,070 ps late. The early lane views carry
  the clock pins' loads before the lane's tree (1.7 pF), so the lane feeds
  can only be judged with the routed lane's views (1 to 3 fF).
* The lanes' pins read 390 ps after ``clk_core``. The tree builder had hung
  the level-1 gates on the leaves of a nine-level tree that it grew for the
  16 divider and reset registers on ``clk_core`` itself, 230 ps from the pin.
  The gates now go back onto the pin's own net after the tree is built, and
  those registers get a delay chain of their own.
* A buffer beside each lane pin and a repeater took 70 ps over the 110 um to
  lanes 0 and 3. One BUFx16f beside the gate now drives each branch, and the
  gates, one SLVT cell throughout (ICGx4), stand at the west side of the east
  column.

======================================  ============  =============  ============
clock tree stage (SS, estimated wires,  lane pins     family target  top sinks
ps)
======================================  ============  =============  ============
lanes fed after the top's tree          389 to 402    558.6          524.6 max
gates joined to the pin                 163 to 180    338.7          324 to 336
one branch buffer beside the gate       140 to 157    317.6          310 to 325
gates at the west side of the column    136 to 148    309.2          306 to 319
======================================  ============  =============  ============

Routing and ECO
---------------

Routed, the top's timing without the lanes' models was -39.8 ps. With the
lanes' models read, the paths from the combiner and the frame timer into
the lanes missed by up to 33.5 ps: each fans out to four lanes along the
strip beside their east edges, where routing took up to 55 ps from the
estimate. Three ECOs that read the lanes' models, with and without the clock
balance and with margins of 0 and 10 ps, moved 3,000 to 3,400 nets and left
12,900 to 17,300 router violations along that strip. The ECO therefore does
not read the lanes' models, and the clock tree stage repairs setup with 40 ps
in hand instead. With it the lane-boundary paths kept +3.4 ps after routing,
and the ECO closes the top's own paths with a margin of 10 ps
(``flow/duc4/routing.tcl``).

The ECO sizes the delay chains of the lane branches and the top's trees on
the extracted wires (``flow/duc4/clock_balance.tcl``), takes out a buffer
where a chain stands more than 10 ps late, and sizes the chains a second time
on the routes of its own changes, which had moved the top's clk_core tree by
8 ps.

Sign-off
--------

The whole run judged the final layout with the lane's views of run lane-3.
Its first pass failed only on two rows of ``signoff/pending`` that no longer
failed (the lockstep loop's setup miss and the missing record), and the run
repeated without them::

  SIGNOFF PASS duc4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ================  ================
figure                          duc4-2            duc4-3
==============================  ================  ================
verdict                         OPEN (slack)      PASS
setup, func, SS                 -215.8 ps         +11.0 ps
hold, FF                        +9.4 ps           +11.3 ps
static drop, top's grid         0.90%             0.89% (1.5% share)
router violations, DRC, LVS     none              none
mutants caught, all / control   86.7% / 80%       93.3% / 85%
own synthesized cells           17,979            17,916
die                             278.208 x         277.614 x
                                232.200 um        231.660 um
power, workload, TT             121.3 mW          121.4 mW
==============================  ================  ================

The sign-off command times the top through the lane's models. The flat
checks of both levels together are in run checks-duc4-3.
``runs/duc4-layout.png`` is ``make build/duc4/final/duc4.png``
(``flow/duc4/picture.tcl``): the four lane bands, the narrow west column and
the east column with its memories at the east edge.

Hand-off views of duc4 read back
================================

``make duc4-views`` wrote the views of ``duc4`` from the final layout of run
duc4-3, with the lane's views of run lane-3, and the new target ``make
check-duc4-views`` read them back as run views-1 did for ``duc``: at SS, TT
and FF in both modes, each session on 2 threads and two sessions at a time.
``make check-duc4-views-flat`` then compared the same models with both levels
timed flat from the hand-off netlists and SPEF.

Views
-----

Every view that the plan asks for was written:

* ``duc4.gds`` holds the four lanes as one cell ``lane`` with the lane's
  layout, placed R0 at ``x`` = 8.802 um and ``y`` = 176.448, 122.304, 68.160
  and 14.016 um, and the 30 macros as empty cells, six in the top and six in
  the lane cell.
* ``duc4.lef`` has the outline, the 327 signal pins, the supply pins on M8
  and M9 and the blockages on M1 to M7 (Abstract, below).
* The six Liberty models, both modes at SS, TT and FF, each give all four
  clock pins a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc.
  Each was written in a session that read one corner's libraries and the
  lane's model of the same mode and corner, from the mode's constraints with
  every ``set_driving_cell`` left out, which the view script checks in the
  constraints that it writes.
* ``duc4.v`` and ``duc4_power.v``, the SPEF of SS, TT and FF (one extraction
  under three names, as for ``duc``) and the SDC of each mode.

Three things were missing or loose, and the first two are mended in
``tools/duc4.mk``:

* ``duc4.v`` holds the four lanes as cells of ``lane``, but the hand-off had
  no netlist or SPEF of the lane, so it could not be timed or compared flat.
  The lane's netlists and parasitics are now copied into it.
* The timing views read every lane model by content, but waited only for the
  lane's SS model of ``func``, through duc4's synthesis. They now wait for the
  lane's model of their own mode and corner.
* The hand-off of ``duc`` also carries the crossing report and the divider
  phase log of the project's checks. The hand-off of ``duc4`` has neither,
  and their flat versions stand in the checks of run checks-duc4-3.

Timing read back
----------------

``checks/views_readback.tcl`` and ``checks/views_compare.tcl`` take the level,
its constraint folder, the hardened blocks' models and the corners as
settings, and give ``duc`` the same results and logs as before. The block
side timed the routed ``duc4`` with the lane's model of the same mode and
corner, as sign-off does. The model side linked ``duc4`` as a black box under
a wrapper with its ports and the budgets, drivers and loads of
``constraints/ports.sdc``. Each budget counts from a virtual clock late by
the block's own arrival at its reference register:

==========  ===============  ===============  ===============
clock       SS late / early  TT late / early  FF late / early
==========  ===============  ===============  ===============
clk_core    315.6 / 268.2    230.6 / 197.7    183.8 / 158.0
clk_fh      145.9 / 124.1    105.2 / 90.3     82.5 / 71.3
clk_jesd    152.6 / 132.3    111.5 / 96.4     89.0 / 77.4
clk_ring    89.6 / 74.2      64.0 / 53.5      50.7 / 42.7
==========  ===============  ===============  ===============

Worst slack per port group in ``func`` at SS, in ps, with the largest
difference of TT and FF beside it. The ``shift`` figures differ from the
block by the same amounts within 0.2 ps, but scan out setup at SS, which
reads 5.7 ps worse.

==============  ======  ======  ======  ======  ======  ======  ===========
group           setup   model   diff    hold    model   diff    TT and FF,
                                                                largest
==============  ======  ======  ======  ======  ======  ======  ===========
fronthaul in    1416.8  1417.2  +0.4    41.3    41.4    +0.1    +0.4
fronthaul out   1305.4  1299.8  -5.6    204.8   200.0   -4.8    -3.5
east out        1865.2  1859.5  -5.7    123.0   118.1   -4.9    -3.5
ring in         4279.8  4281.1  +1.3    37.9    38.0    +0.1    +1.2
ring out        5012.0  5003.6  -8.4    118.6   111.7   -6.9    -5.9
scan in         40.5    42.2    +1.7    48.4    49.3    +0.9    +1.2
scan out        109.9   109.7   -0.2    188.9   190.1   +1.2    -2.2
==============  ======  ======  ======  ======  ======  ======  ===========

::

  views_compare: largest difference -8.4 ps, tolerance 3.0 ps better and 70.0 ps worse than the block
  views_compare: PASS

The bound is that of views-1: a model may read at most 3 ps better and at
most 70 ps worse than the block. It covers the worst setup and hold slack of
every port group in both modes at all three corners, the model timed as a
black box against the layout timed with the lanes' models. ``duc4`` has
``duc``'s clocks, uncertainties and budgets, so the 70 ps that views-1 derived
from the core family's uncertainty holds unchanged. The models read at most
1.7 ps better (scan in setup at SS) and 8.4 ps worse (ring out setup at SS).
The scan in paths end at a lane's chain, which the block already times on
clk_div4 with its 88.9 ps of uncertainty, so they no longer read 60 ps worse
as in ``duc``. No path of a port group starts or ends at a macro, so no
figure here rests on the typical-only macro models.

Flat comparison
---------------

Timed flat, both levels from their hand-off netlists and SPEF, the same
models fail the bound on 11 figures:

::

  func   ss     scan_in           16      37.0     42.2    +5.2      48.0     49.3    +1.3  FAIL
  func   ss     scan_out          16     103.1    109.7    +6.6     186.8    190.1    +3.3  FAIL
  func   tt     scan_out          16     196.5    207.6   +11.1     150.3    145.1    -5.2  FAIL
  func   ff     fronthaul_in     137    1493.6   1496.8    +3.2      17.7     15.2    -2.5  FAIL
  func   ff     scan_out          16     251.9    261.3    +9.4      96.9     97.7    +0.8  FAIL

The rest are the same groups in ``shift``. The worst scan out path at TT
starts in lane 0 and leaves it through a BUFx12f, which drives 47 fF of the
top's wire to the first buffer of the port. Flat, that BUFx12f switches with
11.5 ps of transition at 366.1 ps, and the wire and the top's buffer take
149.4 ps more. Through the lane's model the lane's pin switches with 152 ps
of transition at 403.7 ps, and the wire and the buffer take 102.7 ps. The
model takes the wire's load into the lane's arc and then times the top's
wire from a slow edge, and the path arrives 9.2 ps earlier than flat. With
1.9 ps from another capture register, the model reads 11.1 ps better.
``duc4``'s model inherits the lane's model here. The 3.2 ps on the fronthaul
inputs at FF were not traced.

This is the lane's model against its own layout, which no check has read
back yet. It concerns every path that leaves a lane, and among the port
groups only the scan chains. ``make check-duc4-views-flat`` stays apart from
``make check-duc4-views``, and its failure is open until the lane's models
are read back against the flat layout.

Abstract
--------

``checks/abstract_readback.tcl`` reads the LEF into the final database and
compares it with the layout::

  abstract_readback: outline 277.614 x 231.660 um, die 277.614 x 231.660 um
  abstract_readback: 327 signal pins, on M4 153, M6 120, M5 54
  abstract_readback: VDD pin on 26 straps on M9, 21 straps on M8
  abstract_readback: VSS pin on 26 straps on M9, 22 straps on M8
  abstract_readback: layers in use M1 M2 M3 M4 M5 M6 M7, blocked over the outline LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7
  abstract_readback: PASS

Each pin has the layer, shape, direction and type of its pin in the layout,
and reaches the outline. The supply pins are exactly the mesh straps on M8
and M9, no signal wire or placed cell uses those layers, and every layer that
the layout uses is blocked over the whole outline. The same check passes on
the committed abstract of ``duc`` against its final layout.

Negative tests
--------------

``make check-duc4-views-selftest`` failed each check on a bad input:

==========================================  ================================
bad input                                   failure
==========================================  ================================
FF model of ``func`` read as the SS one     views_compare: FAIL 12 figures
SS model without clk_jesd's late            FAIL clk_jesd has no
clock-tree arc                              max_clock_tree_path arc
LEF outline of 100 x 100 um                 FAIL outline
``clk_core``'s pin moved to M3              FAIL pin clk_core is M3
LEF without its M5 blockage                 FAIL M5 holds wires ... but is
                                            not blocked
==========================================  ================================

Rebuild during the run
----------------------

The lane's RTL and constraints changed in the checkout while this run went
on (commit 15a4978 and later edits). The next ``make check-duc4-views-selftest`` therefore rebuilt the
lane and ``duc4`` from synthesis to their views on 8 threads, before the read
back, and the layouts in the build folder are no longer those of runs lane-3
and duc4-3. On that layout the read-back passed again (largest difference
-15.8 ps on east out setup at SS, 1.0 ps better at most) and every negative
test above failed as it must. The flat comparison was not repeated there.

That rebuild renewed only the lane views that duc4's stages list as
prerequisites, the SS model of ``func``, the abstract, the GDS and the SPEF.
The
other five lane models and ``lane.v`` in ``build/lane/handoff`` stayed those
of run lane-3, and duc4's clock tree stage and its views read them. ``make
lane-views`` brings that folder back to one layout. duc4's clock tree stage
also reads the lane's FF model of ``func`` without listing it as a
prerequisite.

Unchecked
---------

The reset ports are left out and the scan controls are untimed, as in
views-1. The models were read by the layout tool only. The lane's own views
have no read-back against the lane's layout.

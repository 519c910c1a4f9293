Integration notes
=================

Apurimac-DUC is hardened as one flat block, ``duc``, in ASAP7, built with
``NUM_LANES = 2``. It holds 18 memory macros and is signed off at SS (0.63 V,
100 C) with clk_core at 1,350 MHz, in two modes: ``func`` for the mission and
``shift`` for scan. The ports, their transfer rules and their budgets are
given in Apurimac-DUC interface.

Every measured figure in this guide names its run. Run signoff-12 is the
sign-off run of the current layout: the RTL with the mends of the restart and
of the drop counts, laid out with hold repair on the scan enables, every port
buffer beside its pin, and a clock tree that takes the macro clock pins as
sinks from clk_core at the middle of the south edge. The ECO stage balances
the clock family and then moves it as a whole into its arrival window by the
threshold-voltage flavour of the root buffer. Figures of the project's own checks come from those checks
on the layout of signoff-12.

The four-lane block ``duc4`` is integrated in the same way. Where it differs
from ``duc`` is given under Four-lane block, at the end of this guide.

Outline
-------

The block is a rectangle with its long side east-west. The core is inset by
1.08 um on every side, and the standard-cell rows and the macros stand inside
it.

=================  ======================  =========
figure             value                   run
=================  ======================  =========
die                206.01 x 171.99 um      signoff-12
die area           35,431.7 um2            signoff-12
core               203.85 x 169.83 um      signoff-12
synthesized cells  86,245                  signoff-12
placed cells       98,768                  signoff-12
macros             18                      signoff-12
=================  ======================  =========

LEF view
--------

The abstract ``duc.lef`` holds the outline (``CLASS BLOCK``, 206.01 x
171.99 um), the 327 signal pins, the supply pins ``VDD`` and ``VSS``, and one
obstruction. The obstruction covers the whole outline on M1 to M7 and on the
threshold-voltage implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP). M8
and M9 carry no obstruction, only the supply pins' straps. The top therefore
routes nothing across the block on M1 to M7 and reaches every signal pin from
outside the outline. On M8 and M9 the top's wires can cross the block between
the straps if they keep the layers' spacing to them. Clock pins are written
with ``USE SIGNAL``, like the other signal pins.

Pins
----

The signal pins are 24 nm wide and 84 nm deep, on M4 at the west and east
edges and on M5 at the south edge. The north edge has no pins. The tables
give each group's span along its edge, measured from the south-west corner
to the pin centres (``y`` on the west and east edges, ``x`` on the south
edge), as placed in the final DEF of run signoff-12. The committed LEF holds
the same positions. The bits of a group are not in index order, so take each
bit's position from the LEF.

The pin placer ran again for the layout of the mended RTL, so 290 of the 327
signal pins have moved since the layout of run signoff-10. clk_core stays at
``x`` = 103.02 um, within 0.015 um of the die's centre line, where the
floorplan script puts it and the floorplan check requires it.

West edge, ``x = 0``, M4, 140 pins:

===================  =====  ======================================
pins                 count  span (um)
===================  =====  ======================================
``fh_data[127:0]``   128    14.65 to 77.77
``fh_tag[7:0]``      8      24.97 to 36.49, and 5.05 for
                            ``fh_tag[2]``
``fh_valid``         1      38.17
``fh_ready``         1      38.41
``clk_fh``           1      39.13
``rst_fh_n``         1      49.21
===================  =====  ======================================

``fh_tag[2]`` is reserved and ignored by the block, so its place near the
south-west corner costs nothing, and it can be tied at the top.

East edge, ``x = 206.01``, M4, 131 pins:

=====================  =====  ================
pins                   count  span (um)
=====================  =====  ================
``jesd_data[127:0]``   128    19.93 to 128.65
``jesd_valid``         1      50.65
``clk_jesd``           1      72.49
``rst_jesd_n``         1      50.17
=====================  =====  ================

South edge, ``y = 0``, M5, 56 pins:

======================  =====  ================================
pins                    count  span (um)
======================  =====  ================================
``ring_in_data[7:0]``   8      75.85 to 77.53
``ring_in_frame``       1      78.49
``ring_out_data[7:0]``  8      81.61 to 83.53
``ring_out_frame``      1      82.57
``clk_ring``            1      78.25
``rst_ring_n``          1      79.45
``clk_core``            1      103.02
``rst_core_n``          1      95.29
``scan_mode``           1      92.65
``scan_en``             1      110.17
``scan_in[15:0]``       16     5.29 to 8.41, and 200.65 to 200.89
                               for ``scan_in[8]`` and ``scan_in[9]``
``scan_out[15:0]``      16     85.93 to 89.53
======================  =====  ================================

Note that ``scan_in[8]`` and ``scan_in[9]`` sit at the east end of the south
edge, far from the other chain inputs.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's mesh on M8 and M9, and they are
the only shapes of the abstract on those layers. Connect the chip grid to the
M9 straps. Signals inside the block use M1 to M7.

=====  =====  ==========  ======  =====  =====  =======================
net    layer  direction   straps  width  pitch  extent of the straps
=====  =====  ==========  ======  =====  =====  =======================
VDD    M9     vertical    19      1.6    10.8   ``x`` 4.88 to 200.88
VSS    M9     vertical    19      1.6    10.8   ``x`` 2.28 to 198.28
VDD    M8     horizontal  16      1.6    10.8   ``y`` 4.88 to 168.48
VSS    M8     horizontal  16      1.6    10.8   ``y`` 2.28 to 165.88
=====  =====  ==========  ======  =====  =====  =======================

The M9 straps run from ``y`` = 1.07 to 170.92 um and the M8 straps from
``x`` = 1.08 to 204.93 um. Widths, pitches and extents are in um, the
extent running from the outer edge of the first strap to the outer edge of
the last.

The specification's budget for static IR drop is 3% of the supply per rail,
counted from the chip's supply to the cells. In a hierarchy the drops add, so
the block's own drop is taken from that budget and the top's grid must stay
within the rest, from the chip's supply to the block's M9 straps.

======  ================  ======================  ======================  =========
rail    block's drop      worst point             left for the top        run
======  ================  ======================  ======================  =========
VDD     1.47% (10.3 mV)   output buffer, antenna  1.53% (10.7 mV)         signoff-12
                          2 (200.75, 102.43)
VSS     1.50% (10.5 mV)   output buffer, antenna  1.50% (10.5 mV)         signoff-12
                          1 (200.75, 69.46)
======  ================  ======================  ======================  =========

The analysis is static, at the TT supply of 0.70 V with the power of the
sustained workload, and holds each of the 19 M9 straps of each net at an ideal
supply. The block's figure holds only if you connect every M9 strap. The
drops are estimates, because the macros' currents are assumed.

Macro power
~~~~~~~~~~~

The IR analysis takes each single-port macro at 1.5 mW and each two-clock
macro at 2.0 mW. At two lanes this is 31 mW for the 18 macros.

=======================  ===================================  =====  ========  =====
macro                    use                                  count  mW each   mW
=======================  ===================================  =====  ========  =====
``fakeram_256x64``       main pulse                           2      1.5       3.0
``fakeram7_256x32``      second pulse, hop list, ramp tables  6      1.5       9.0
``fakeram7_64x256``      burst queue                          2      1.5       3.0
``fakeregfile_128x64``   input buffer (clk_fh, clk_div4)      4      2.0       8.0
``fakeregfile_64x64``    output buffer (clk_core, clk_jesd)   4      2.0       8.0
total                                                         18               31.0
=======================  ===================================  =====  ========  =====

The block draws 79.3 mW at TT on the testbench's sustained workload (run
signoff-12). This figure is an estimate, because the macros' share rests on
their Liberty views and the activity comes from a simulation without cell
delays.

Clocks
------

==============  =====  ============  ===================================
pin             side   frequency     expected source
==============  =====  ============  ===================================
``clk_core``    south  1,350 MHz     the chip PLL
``clk_fh``      west   390.625 MHz   the fronthaul deframer's clock
``clk_jesd``    east   245.76 MHz    the JESD204C transport clock
``clk_ring``    south  100 MHz       the register ring's clock
==============  =====  ============  ===================================

The four clocks are asynchronous to one another. The block makes clk_div2 and
clk_div4 from clk_core with its own clock gates, so they need nothing from the
top.

The table gives the block's clock insertion, from the clock pin to the
sinks, in ps. Sinks are the registers and the macro clock pins, write and
read clocks included. The mean arrival is the sign-off report's (run
signoff-12), midway between early and late arrival over the clock's
registers. The latest arrival and both skews come from the clock report
(``make check-clocks``) of the project's checks on the layout of signoff-12, at
SS on the extracted routing. The skew is taken without derate, and the
derated skew with the 5% derate on the unshared clock paths after common path
pessimism removal, pair by pair from the node where the two paths part.

==========  =========  ======  =====  =====  =====  =======  =====  =======
clock       registers  macro   mean   mean   mean   latest   skew   derated
                       pins    SS     TT     FF     SS       SS     skew SS
==========  =========  ======  =====  =====  =====  =======  =====  =======
clk_core    3,378      4       291.8  215.1  172.3  312.6    22.9   44.2
clk_div2    6,414      0       288.7  212.7  170.8  301.7    12.2   29.6
clk_div4    9,579      14      290.8  215.2  173.1  312.3    22.5   41.8
clk_fh      420        4       152.3  111.4  89.1   167.7    12.6   23.7
clk_jesd    173        4       153.4  112.0  88.2   159.6    3.7    15.8
clk_ring    278        0       111.0  79.3   62.0   113.1    3.4    8.7
==========  =========  ======  =====  =====  =====  =======  =====  =======

Every core-derived sink arrives between 289.6 and 312.6 ps, inside the
specification's window of 299 plus or minus 15 ps, with 5.6 ps to spare at
the bottom and 1.4 ps at the top. The latest sinks are the write clocks of
the output buffers on clk_core. With the late derate the latest sinks reach
328.2 ps on clk_core, 316.8 ps on clk_div2 and 327.9 ps on clk_div4. The
worst pairwise skew on the divided-domain crossings is 12.4 ps without
derate (crossing report, on the layout of signoff-12). The two reports come
from separate timing runs, and the sign-off's means of the core-derived
clocks and clk_jesd lie within 2.5 ps of the earliest sink of the clock
report.

The port budgets of the interface guide are taken from the clock edge as it
reaches the port registers inside the block. The block's constraints refer
every input and output delay to a register whose arrival is near the mean.
To spend the budgets as written, let each clock reach the block's pin earlier
than the neighbour's registers by about the mean arrival at that corner.

Insertion in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty model's port arcs include the block's own routed clock tree,
measured from the clock pin with no port driver counted, so a top-level
timing run adds the insertion by itself. Each clock pin also carries a
``min_clock_tree_path`` and a ``max_clock_tree_path`` arc. The early (min)
times stand in the arc groups that carry an ``sdf_cond``, so your timer must
read both groups of every arc, or it will see late times alone.

The models are written at nominal delay. Apply the block's cell derates to
the ``duc`` instance at the top (0.95 early, 1.05 late), as the block's own
timing does. The clk_core arcs also stand for captures in clk_div2 and
clk_div4, so constrain clk_core inputs with the setup uncertainty of the
worst divided clock (88.9 ps in ``func``, that of clk_div4) and not with
clk_core's 22.3 ps.

Resets
------

Each reset is asserted asynchronously and released inside the block through
a two-stage synchronizer on its own clock, so the top needs no synchronizer.

==============  =====  ============================  =======
pin             side   expected source               minimum
==============  =====  ============================  =======
``rst_core_n``  south  the chip reset controller     10 ns
``rst_fh_n``    west   the fronthaul side's reset    6 ns
``rst_jesd_n``  east   the JESD204C transport reset  10 ns
``rst_ring_n``  south  the register ring's reset     20 ns
==============  =====  ============================  =======

Every clock must be running when a reset is released, because each release
ends in a sequence or handshake on other clocks. Send no ring frame from the
fall of ``rst_core_n`` until 50 ns after it rises, and release ``rst_ring_n``
while ``ring_in_frame`` is low. The effect of each reset at the ports is given
in Apurimac-DUC interface (Resets).

What the top must hold
----------------------

``scan_mode`` and ``scan_en`` must be driven low and held static in mission
mode, from the chip's test controller or by a tie. The ``func`` constraints
set both to 0 by case analysis, so the block's mission timing does not hold
if either one moves. ``scan_mode`` is held at 1 in shift mode too and is timed
in neither mode, so it must change only while the port clocks are stopped.

``fh_ready`` is cleared asynchronously by ``rst_fh_n`` and by ``rst_core_n``,
and ``jesd_valid`` by ``rst_jesd_n`` and by ``rst_core_n``. That clear is not
timed against the port clocks. A neighbour that samples one of them in the
cycle in which a reset is asserted can see it change inside its setup window.
To avoid this, either assert the reset while the neighbour is itself held in
reset, or let the neighbour ignore that cycle.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are high, every reset pin is held
high and every port clock runs at 200 MHz. ``scan_mode`` opens the divider
gates, so chains 0 to 12 shift on clk_core alone. The scan ports take 1.0 ns
of outside delay on their chain's clock in shift mode. In mission mode they
carry no data and keep 100 ps. The ``shift`` constraints hold ``scan_mode``
alone by case analysis and time ``scan_en`` from its 1.0 ns budget on
clk_core, to the scan enable of every flop and to the lane gates, so
``scan_en`` can change between shift and capture cycles and has settled by
the next clk_core edge. At SS ``scan_en`` reaches the farthest scan flop
1.61 ns after the pin, through the buffer tree of the layout's repair (run
signoff-12).

The table gives the chains of the final netlist, as traced and shifted by
``make check-scan`` in the project's checks on the layout of signoff-12.
Every chain passed the shift.

=======  ==============  ==========
chain    clock           flops
=======  ==============  ==========
0 to 11  clk_core        1,485 each
12       clk_core        1,478
13       clk_fh          359
14       clk_jesd        162
15       clk_ring        275
total                    20,094
=======  ==============  ==========

The reset synchronizers, ``fh_ready``, ``jesd_valid`` and the first stage of
every synchronizer are left out of the chains. Shifting leaves every register
in an arbitrary state, so assert every reset before you return to mission
mode.

Ports, drivers and loads
------------------------

The block meets the budgets in Apurimac-DUC interface (Timing budgets). The
West budget of 0.9 ns assumes that the fronthaul deframer abuts the block's
west edge, so place the deframer against it with short wires. The East budget
of 1.8 ns allows for a channel between the block and the JESD204C transport.

The block's constraints assume that every input is driven by a
``BUFx4_ASAP7_75t_R`` and that every output drives the load below. The Liberty
models are written without these driving cells, so the top's timing run uses
its own drivers.

=====================================  ========
ports                                  load
=====================================  ========
``fh_*``                               3 fF
``jesd_*``                             10 fF
``ring_*``, clocks, resets and scan    5 fF
=====================================  ========

Macro timing and estimates
--------------------------

Every macro has a typical-only timing view. The block's timing derates the
macro cells by 10% at every corner, in place of the 5% of the other cells,
and every figure that rests on the macro views is an estimate: the slack of
any path that touches a macro, the macros' clock arrivals, the power and the
IR drop. Every port is registered, so no port arc of the Liberty models passes
through a macro. The block's internal closure still carries the estimate.

Edited macro view
-----------------

The input buffer ``fakeregfile_128x64`` is laid out with a copy of the kit's
view that ``flow/abstracts.sh`` writes at run time into ``build/abstracts/``.
In the copy the M4 obstruction reaches the pin edge, because the kit's view
leaves 0.1 um of M4 open there and wires to the pins would meet the macro's
supply strips. Pins, supplies and size are unchanged. Every other macro uses
the kit's view.

Hand-off views
--------------

``make views`` writes the views from the routed block into
``build/handoff/``. It first runs every stage that is out of date, so in a
clean checkout it builds the whole block once ``build`` is linked to a scratch
folder.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``duc.gds``
     - the routed layout with the standard cells merged
   * - ``duc.lef``
     - outline, signal pins, supply pins and obstructions (LEF view)
   * - ``duc.v``
     - the routed netlist without supply pins
   * - ``duc_power.v``
     - the routed netlist with ``VDD`` and ``VSS``
   * - ``duc_ss.spef``, ``duc_tt.spef``, ``duc_ff.spef``
     - parasitics of the routed block, one file per corner
   * - ``duc_func.sdc``, ``duc_shift.sdc``
     - the block's constraints, one file per mode
   * - ``duc_func_ss.lib``, ``duc_func_tt.lib``, ``duc_func_ff.lib``,
       ``duc_shift_ss.lib``, ``duc_shift_tt.lib``, ``duc_shift_ff.lib``
     - timing models, one per mode and corner
   * - ``crossing_report.log``
     - the clock arrivals at both ends of the crossings among clk_core,
       clk_div2 and clk_div4, with the worst pairwise skew
   * - ``divider_phase.log``
     - the clk_core edge of the first clk_div4 pulse after each reset, in
       simulation

Each Liberty model is written in a session of its own corner (SS at 0.63 V and
100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C), without the port driving
cells, and with the clock insertion in its port arcs as described under
Clocks. The kit has one set of wire parasitics, so the three SPEF files carry
the same values.

The kit has no layout for its memory macros. In ``duc.gds`` the 18 macros
are therefore empty cells under their macro names, and the top's stream-out
must fill them. The sign-off's LVS and DRC took the macros as their LEF pins.

The LEF and the six Liberty models are also committed under ``handoff/``, and
``make handoff`` renews them after a layout change. Two checks compare the
views:

* The sign-off command's rebuilt check compares the committed views with the
  ones just built. The LEF must be equal, and every Liberty figure must agree
  within 1% or 0.5 ps.
* ``make check-views`` reads the SS and FF models back in both modes, each
  linked as a black box under a wrapper with the block's ports, and compares
  the worst slack of every port group with the flat block's. A model may read
  at most 3 ps better and at most 70 ps worse than the block. The model gives
  every clk_core input the core family's largest setup uncertainty (88.9 ps
  in ``func``), so an input captured by a clk_core register reads up to
  66.6 ps worse through the model by design.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - check
     - result
     - run
   * - rebuilt views against ``handoff/``
     - pass: the LEF is equal, and no entry of the six models differs
     - signoff-12
   * - read-back, ``make check-views``
     - pass: no group reads more than 2.7 ps better than the block (ring
       in setup in ``func`` at SS). The largest difference is scan out setup
       in ``shift`` at SS, 17.0 ps worse than the block
     - checks on the layout of signoff-12

Every port group read back within the bounds, in both modes at both
corners. Every port buffer stands within 12.2 um of its pin, so the wire
that a model lumps into a pin is short. A scan in path that ends at a clk_div2 register is
timed by the model with the core family's largest uncertainty. Use the same
uncertainty at the top, because the model cannot tell a clk_core capture
from a divided one.

Open items
----------

The items below are known and do not stop sign-off:

* The block is built with ``NUM_LANES = 2`` and holds 18 macros, not the 30 of
  four lanes. Four lanes build and simulate, but their 159,000 cells do not
  fit one sign-off run on the build machine.
* The clock family sits in its arrival window with 1.4 ps to spare at the
  top and 5.6 ps at the bottom, after the ECO stage's balance and its root
  flavour step (Clocks, above). A top that derives its own balance from the
  Liberty models' insertion is not affected.
* The macros have typical-only timing, so the figures that rest on them are
  estimates.
* The input buffers are laid out with the run-time copy of the kit's view
  described under Edited macro view. A routing obstruction over the same gap,
  drawn by the floorplan with the kit's view unchanged, does not replace the
  copy, because the router still put its pin wires there (run ibuf-1).
* ``duc.gds`` holds the 18 macros as empty cells.

Four-lane block
---------------

``duc4`` is ``duc`` at ``NUM_LANES = 4``, built in two levels. The carrier
lane is hardened once as the block ``lane`` and placed four times, as
``u_duc.gen_lane[0..3].u_lane``, and the top holds the rest of the logic
around the lanes. Its ports, clocks, budgets, resets and scan modes are those
of ``duc``, so everything above holds for ``duc4`` except what this section
gives. The top's sign-off times it with the lane's Liberty models (run
duc4-7), and the lane is signed off on its own (run lane-6). The project's
flat checks of both levels together and the read-back of the hand-off views
on those layouts are recorded in run duc4-7. Each table names the run that
its figures come from.

Outline
~~~~~~~

The block is a rectangle at 1.2:1 with its long side east-west, and the core
is inset by 1.08 um on every side. The four lanes stand as horizontal bands,
lane 0 at the north, all placed R0 at ``x`` = 8.802 um and at a pitch of
54.144 um. The top's own cells and six macros stand in a U around them, with
the east column holding every core-family register of the top.

===========================  ======================================  =========
figure                       value                                   run
===========================  ======================================  =========
die                          277.614 x 231.660 um                    duc4-7
die area                     64,312.1 um2                            duc4-7
core                         275.454 x 229.500 um                    duc4-7
lane                         239.004 x 54.000 um                     lane-6
lanes' lower edges (``y``)   176.448, 122.304, 68.160 and 14.016 um  duc4-7
                             for lanes 0 to 3
synthesized cells            17,812 in the top, 34,712 in each lane  duc4-7,
                                                                     lane-6
placed cells                 23,571 in the top, 41,329 in each lane  duc4-7,
                                                                     lane-6
macros                       30, six in the top and six in each      duc4-7
                             lane
===========================  ======================================  =========

LEF view
~~~~~~~~

The abstract ``duc4.lef`` is built like ``duc.lef``: the outline
(``CLASS BLOCK``, 277.614 x 231.660 um), the 327 signal pins, the supply pins
``VDD`` and ``VSS`` on M8 and M9, and one obstruction over the whole outline
on M1 to M7 and on the threshold-voltage implant layers. The lanes route on
M1 to M7 too, so no layer under M8 is open anywhere over the block. The
project's read-back checks the abstract against the final layout: the
outline, every pin with its layer and shape, every supply strap on M8 and M9,
and a blockage over the whole outline on each layer that the layout uses
(``make check-duc4-views``). The abstract is committed as
``handoff/duc4.lef``.

Pins
~~~~

The signal pins of the west and east edges are on M4 and M6, and those of
the south edge on M5. An M4 pin is 84 nm deep and 24 nm wide, an M6 pin 69 nm
deep and 32 nm wide, and an M5 pin 24 nm wide and 84 nm deep. The tables give
each group's span along its edge, measured from the south-west corner to the
pin centres, as placed in the final layout of run duc4-7. The bits of a group
are not in index order and change layer from bit to bit, so take each bit's
position and layer from the LEF.

``clk_core`` enters on the east edge at ``y`` = 122.220 um, 0.012 um below
the middle of the lane stack (122.232 um), where the clock root stands. The
floorplan check holds it there.

West edge, ``x = 0``, M4 and M6, 140 pins:

===================  =====  ===========================  ========
pins                 count  span (um)                    layers
===================  =====  ===========================  ========
``fh_data[127:0]``   128    100.05 to 134.86             M4, M6
``fh_tag[7:0]``      8      82.90 to 83.53, 142.57 and   M4, M6
                            143.06 for ``fh_tag[1]``
                            and ``fh_tag[0]``, and 5.05
                            for ``fh_tag[2]``
``fh_valid``         1      83.77                        M4
``fh_ready``         1      83.92                        M6
``clk_fh``           1      102.49                       M4
``rst_fh_n``         1      83.29                        M4
===================  =====  ===========================  ========

East edge, ``x = 277.614``, M4 and M6, 133 pins:

=====================  =====  ================  ========
pins                   count  span (um)         layers
=====================  =====  ================  ========
``jesd_data[127:0]``   128    18.38 to 202.45   M4, M6
``jesd_valid``         1      43.69             M4
``clk_jesd``           1      106.09            M4
``rst_jesd_n``         1      45.37             M4
``clk_core``           1      122.22            M4
``rst_core_n``         1      114.25            M4
=====================  =====  ================  ========

South edge, ``y = 0``, M5, 54 pins:

======================  =====  ==========================================
pins                    count  span (um)
======================  =====  ==========================================
``ring_in_data[7:0]``   8      228.25 to 234.25
``ring_in_frame``       1      257.05
``ring_out_data[7:0]``  8      251.29 to 254.41
``ring_out_frame``      1      261.37
``clk_ring``            1      202.81
``rst_ring_n``          1      244.57
``scan_mode``           1      257.53
``scan_en``             1      229.45
``scan_in[15:0]``       16     246.49 to 249.13, and 5.29 and 8.89 for
                               ``scan_in[12]`` and ``scan_in[13]``, 272.17
                               and 272.41 for ``scan_in[14]`` and
                               ``scan_in[15]``
``scan_out[15:0]``      16     133.21 to 136.81
======================  =====  ==========================================

The north edge has no pins. The inputs of chains 0 to 11 stand together
towards the east end of the south edge, while those of chains 12 and 13
stand at its west end.

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are pins on the mesh on M8 and M9, which runs over the
whole die, lanes included, and drops onto the lanes' M7 straps. Connect the
chip grid to the M9 straps.

=====  =====  ==========  ======  =====  =====  =======================
net    layer  direction   straps  width  pitch  extent of the straps
=====  =====  ==========  ======  =====  =====  =======================
VDD    M9     vertical    26      1.6    10.8   ``x`` 4.88 to 276.48
VSS    M9     vertical    26      1.6    10.8   ``x`` 2.28 to 273.88
VDD    M8     horizontal  21      1.6    10.8   ``y`` 4.88 to 222.48
VSS    M8     horizontal  22      1.6    10.8   ``y`` 2.28 to 230.68
=====  =====  ==========  ======  =====  =====  =======================

The M9 straps run from ``y`` = 1.071 to 230.589 um and the M8 straps from
``x`` = 1.08 to 276.534 um. Widths, pitches and extents are in um, counted as
for ``duc``.

The specification's 3% static drop is shared by the levels. The top's grid
down to the lanes' M7 straps takes 1.5% and the grid inside a lane the other
1.5%, each analysed with its own level's sign-off as for ``duc``, at 0.70 V
with the power of the sustained workload and every M9 (top) or M7 (lane)
strap held at an ideal supply. The drops add, so the chip's own grid has
what the two levels leave, down to the M9 straps of ``duc4``.

======  =====  ================  ================================  =========
level   rail   drop              worst point                       run
======  =====  ================  ================================  =========
top     VDD    0.89% (6.2 mV)    output buffer, antenna 3          duc4-7
                                 (272.35, 33.65)
top     VSS    0.77% (5.4 mV)    output buffer, antenna 2          duc4-7
                                 (272.35, 62.83)
lane    VDD    0.54% (3.8 mV)    upper input buffer (28.62, 27.22  lane-6
                                 in the lane)
lane    VSS    0.47% (3.3 mV)    upper input buffer (28.62, 26.83  lane-6
                                 in the lane)
======  =====  ================  ================================  =========

Together the levels drop 1.43% on VDD and 1.23% on VSS at worst, so the
chip's grid may drop 1.57% (11.0 mV) on VDD and 1.77% (12.4 mV) on VSS. The
figures hold only if you connect every M9 strap, and they are estimates,
because the macros' currents are assumed.

The drop analysis of the top takes each of its two ramp tables at 1.5 mW and
each of its four output buffers at 2.0 mW (11 mW), and each lane at the power
of its own sign-off run, 19.9 mW at TT (run lane-6). The lane's own analysis
takes its four single-port macros at 1.5 mW and its two input buffers at
2.0 mW (10 mW). ``duc4`` draws 121.4 mW at TT on the sustained workload (run
duc4-7), an estimate for the same reasons as for ``duc``.

Clocks
~~~~~~

The clock pins and their sources are those of ``duc``, but ``clk_core``
enters on the east edge. The table gives the insertion of both levels
together, from the clock pin to every register and macro clock pin of the
lanes and the top, from the flat clock report on the layouts of runs lane-6
and duc4-7 with extracted parasitics. Arrivals are without derate, and the
derated skew takes the 5% derate after common path pessimism removal, as for
``duc``.

==========  =========  ======  ==============  ==============  ==============  =====  =======
clock       registers  macro   SS (ps)         TT (ps)         FF (ps)         skew   derated
                       pins                                                    SS     skew SS
==========  =========  ======  ==============  ==============  ==============  =====  =======
clk_core    4,046      4       293.7 to 305.6  213.8 to 225.7  165.2 to 182.8  11.9   36.7
clk_div2    12,828     0       296.8 to 309.5  223.1 to 237.1  183.6 to 198.8  12.7   37.2
clk_div4    18,894     26      295.4 to 311.7  214.3 to 238.1  169.3 to 202.5  16.3   37.9
clk_fh      692        8       150.1 to 161.5  110.2 to 122.0  87.6 to 100.7   11.4   24.0
clk_jesd    173        4       153.4 to 162.5  115.4 to 121.9  93.6 to 99.5    9.2    17.3
clk_ring    278        0       78.9 to 82.1    56.5 to 59.5    44.7 to 47.6    3.2    6.7
==========  =========  ======  ==============  ==============  ==============  =====  =======

Every core-derived sink of both levels arrives inside the specification's
window of 300 plus or minus 15 ps at SS, from 293.7 ps (a ``halfband3``
register) to 311.7 ps (a clk_div4 register of lane 3's input), with 8.7 ps
to spare at the bottom and 3.3 ps at the top. With the late derate the
latest sinks reach 320.9 ps on clk_core and 327.3 ps on the divided clocks.
The derated skew of clk_div4 is 42.1 ps at TT and 48.4 ps at FF.

The top delivers the lanes' clock pins 130.7 to 140.3 ps after the edge at
``clk_core`` at SS (derated, late), 120 ps in the specification. Lanes 0 and
3 take their ``clk_div4_free`` pins as early as their branches allow, and
lanes 1 and 2 are matched to them inside the window. The same report holds
each lane's clock pins to the transitions that the lane was closed with, 5
to 70 ps, and every lane clock pin stays within them at every corner, at
most 57.0 ps (lane 3's ``clk_lane_div2`` at SS).

What the constraints assume at ``clk_core``:

* The pin is driven by a ``BUFx4_ASAP7_75t_R`` from an ideal edge. Into the
  pin's net of 9.2 to 11.7 fF at SS (up to 13.1 fF at FF) this gives a
  transition of 53.2 ps (rise) and 45.0 ps (fall) at SS, 35.6 ps at TT and
  26.7 ps at FF, on the final layout of run duc4-7.
* The source latency is 0 ps, early and late, on every clock. Every arrival
  of the block counts from the edge at the pin, so the top adds its own
  latency up to the pin.

Deliver ``clk_core`` with a transition no slower than that. A slower edge
delays the core family, and the window and insertion above were measured
with this edge only. The Liberty models show how far the insertion moves: at
SS the rising ``max_clock_tree_path`` of ``clk_core`` grows from 284.3 ps at
an ideal edge to 301.6 ps at 310.0 ps of transition, the largest that the
model allows.

Allow for the window and the insertion when you balance the chip's clock to
the block. The port budgets count from the register of the top nearest the
mean arrival of each clock (Ports, drivers and loads, below), and the core
family arrives 300 plus or minus 15 ps after the edge at ``clk_core`` at SS.

Insertion in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As for ``duc``, each Liberty model's port arcs hold the routed clock tree, and
every clock pin carries a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc, which the read-back requires. The models are
written from both levels timed flat. At SS with the transition above, the
rising ``clk_core`` arcs read about 256 ps early and 291 ps late, while the
flat clock report puts ``clk_core``'s sinks at 293.7 to 305.6 ps. The gap was
not traced. Balance your tree to the clock report's figures and the window,
not to the arcs. Apply the block's derates to the ``duc4`` instance and give
``clk_core`` inputs the setup uncertainty of clk_div4 (88.9 ps in ``func``),
as for ``duc``.

Resets
~~~~~~

The resets are those of ``duc``, but ``rst_core_n`` enters on the east edge
at ``y`` = 114.25 um, beside ``clk_core``. What the top must hold is
unchanged.

Scan
~~~~

The 16 chains keep their numbers, clocks and budgets at the pins, and chains
0 to 11 and 13 pass through the lanes' own chains. At SS ``scan_en`` reaches
the farthest scan flop of the top 2.79 ns after the pin (run duc4-7). The
table gives the chains of the final netlists of both levels, as traced and
shifted by the project's scan check in run duc4-7. Every chain passed the
shift.

=======  ========  ==========================================  ==========
chain    clock     lane chains on the way                      flops
=======  ========  ==========================================  ==========
0 to 11  clk_core  chain ``k`` of lane ``l`` for top chain     2,601 to
                   ``3l + k``                                  2,602 each
12       clk_core  none                                        4,417
13       clk_fh    chain 3 of lanes 0 to 3, then the top's     575
                   clk_fh flops
14       clk_jesd  none                                        162
15       clk_ring  none                                        275
total                                                          36,649
=======  ========  ==========================================  ==========

A full load therefore takes 4,417 shift cycles, against 1,485 for ``duc``.

Ports, drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets, drivers and loads are those of ``duc``. The fronthaul data pins
stand in the middle of the west edge, with the valid, ready and five tag
pins about 17 um below them, so the deframer still abuts the block with short
wires. Each budget counts from the arrival at the register of the top
nearest the mean of its clock, as sign-off and the timing models count it.
The table gives that arrival, late and early with derate, in the layout of
run duc4-7 as sign-off times it.

==========  =============  =============  =============
clock       SS (ps)        TT (ps)        FF (ps)
==========  =============  =============  =============
clk_core    314.1 / 265.3  232.0 / 197.3  187.7 / 160.6
clk_fh      159.7 / 137.0  117.1 / 101.1  93.3 / 80.9
clk_jesd    164.7 / 142.1  123.2 / 106.4  99.9 / 86.6
clk_ring    85.0 / 70.0    61.1 / 50.9    48.5 / 40.8
==========  =============  =============  =============

Both read-backs of the views count the budgets from the same registers. The
project's flat checks read the parasitics before the constraints, so their
budgets count from the register nearest the mean of the extracted arrivals
of both levels. For clk_fh that register can stand in a lane, and in run
views-duc4-2 it stood in lane 1, 4.1 ps later than the top's.

Macro timing and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro has a typical-only timing view, in the lanes as in the top, and
the same figures are estimates as for ``duc``. The lanes are timed at the top
through their Liberty models, which are written from the lane's layout at
SS, TT and FF. No path of a port group starts or ends at a macro, because
every port meets a register of the top or, on the scan ports, the end of a
lane's chain, which is a register too.

Crosstalk
~~~~~~~~~

No limit of the specification covers crosstalk, and the sign-off command
does not time it. ``make check-duc4-crosstalk`` times setup and hold through
the lanes' pins on the flat layouts, once without and once with the
switching-neighbour term of the layout tool's timer, in ``func`` and
``shift`` at SS and FF. The term follows that timer's coupling factor. A
late edge is delayed by its net's coupled share of the wire and by the
neighbouring nets whose timing windows overlap the victim's. An early edge
is hastened by that share, by the input slew and by the gate, with no
window test.

Worst slack in ps through the lanes' pins, on the layouts of runs lane-6 and
duc4-7:

======  ======  =====  ===========  ==========  =================
mode    corner  check  without the  with the    endpoints below 0
                       term         term        with the term
======  ======  =====  ===========  ==========  =================
func    SS      setup  +38.4        -944.9      12,743
func    SS      hold   +52.7        +17.9       0
func    FF      setup  +245.9       -27.7       2
func    FF      hold   +30.5        -5.7        1
shift   SS      setup  +1,572.8     +1,170.1    0
shift   SS      hold   +52.7        +17.9       0
shift   FF      setup  +2,712.9     +2,505.4    0
shift   FF      hold   +30.5        -5.7        1
======  ======  =====  ===========  ==========  =================

The setup loss at SS in ``func`` lies on the frame timer's lockstep loop
into the lanes. Run crosstalk-1 showed on the release 1.1 layouts that it
lay mostly inside the lanes and in the top's own nets, not in the strip
beside the lanes' east edges.
The setup misses at FF in ``func`` are two scan paths: from ``scan_in[1]``
to the scan input of lane 0's
``u_input.pointer_sync[10].write_pointer_sync.second_stage`` (-27.7 ps), and
from lane 0 to its scan output (-11.2 ps). The hold miss at FF has one
endpoint, fed from ``scan_in[11]``: the scan input of lane 3's
``u_dsp.u_halfband1.line_i[2][57]`` (-5.7 ps). All three carry data only in
shift mode, where setup holds +2,505.4 ps with the term. A delay cell of
about 15 ps on the top's net into lane 3's scan-in pin would cure the hold
miss. It is not applied, because it changes duc4's routed layout, which
would then need to be signed off again, and the term is an estimate that no
limit of the specification binds. Timed without the term, the paths through
the lanes' pins hold +30.5 ps at FF.

Couplings between the top's wires and the lanes' wires, crosstalk on clock
nets, glitches on quiet nets and TT were not analysed. Time crosstalk with
your own sign-off tool, with the lanes' and the top's extraction together.

Hand-off views
~~~~~~~~~~~~~~

``make duc4-views`` writes the views from the routed ``duc4`` into
``build/duc4/handoff/``, after building the lane and ``duc4`` as far as
needed. The abstract comes from duc4's layout. Each timing model is written
in a session of its own mode and corner with both levels timed flat: the
lanes' own netlist and SPEF are loaded under each copy with duc4's, as the
flat checks load them, and the constraints are read without their port
drivers, as for ``duc``. A lane's model is not used, because it lumps the
top's wire at its output pin and times that wire from a slow edge, and
models written through it read paths that leave a lane up to 7.8 ps better
than flat (run views-duc4-2).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``duc4.gds``
     - the routed layout with the standard cells and the lane's layout
       merged, the four lanes placed
   * - ``duc4.lef``
     - outline, signal pins, supply pins and obstructions (LEF view)
   * - ``duc4.v``, ``duc4_power.v``
     - the routed netlist of the top without and with ``VDD`` and ``VSS``,
       holding the lanes as cells of ``lane``
   * - ``lane.v``, ``lane_power.v``
     - the routed netlist of the lane, without and with ``VDD`` and ``VSS``
   * - ``duc4_ss.spef``, ``duc4_tt.spef``, ``duc4_ff.spef``
     - parasitics of the top, one file per corner
   * - ``lane_ss.spef``, ``lane_tt.spef``, ``lane_ff.spef``
     - parasitics of the lane, one file per corner, for each of the four
       instances
   * - ``duc4_func.sdc``, ``duc4_shift.sdc``
     - the block's constraints, one file per mode
   * - ``duc4_func_ss.lib`` to ``duc4_shift_ff.lib``
     - timing models, one per mode and corner

To time the block flat, read ``lane.v`` and ``duc4.v``, link ``duc4``, and
read the lane's SPEF under each of the four lane instances. In ``duc4.gds``
the 30 macros are empty cells under their macro names, and the top's
stream-out must fill them.

As for ``duc``, the abstract and the six models are committed under
``handoff/`` (``duc4.lef`` and ``duc4_func_ss.lib`` to
``duc4_shift_ff.lib``), and ``make handoff`` renews them. The sign-off
configuration of ``duc4`` checks them rebuilt, and in run duc4-7 the LEF was
equal and no entry of the six models differed. The read-back allows each
figure to read 3 ps better and 70 ps worse than the layout, and gave:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - result
     - run
   * - models against the layout, ``make check-duc4-views``
     - pass: every port group within 2.2 ps better (scan out setup in
       ``shift``) and 16.7 ps worse than the routed ``duc4`` timed with the
       lanes' models, in both modes at SS, TT and FF
     - duc4-7
   * - abstract against the layout, ``make check-duc4-views``
     - pass: outline, 327 signal pins, the 47 straps of ``VDD`` and 48 of
       ``VSS``, blockages on M1 to M7
     - duc4-7
   * - models against both levels flat, ``make check-duc4-views-flat``
     - pass: every port group within 2.1 ps better (scan in setup at SS)
       than both levels timed flat, in both modes at SS, TT and FF
     - duc4-7
   * - the lane's models against the flat layout, pin by pin,
       ``make report-lane-views-flat``
     - pass: every lane pin within 2.5 ps better than flat (the setup of
       the ``scan_out`` pins at FF), with the lanes' port buffers beside
       their pins
     - duc4-7

Every port buffer of the lane stands within 11.4 um of its pin, so the
lane's models, which lump the wire from a pin to its first cell into the
pin, read the lane pins as the flat timing does, within 2.5 ps, and so does
duc4's sign-off through them.

What differs from duc
~~~~~~~~~~~~~~~~~~~~~

=================================  =======================  ==============================
item                               ``duc``                  ``duc4`` (runs lane-6, duc4-7)
=================================  =======================  ==============================
die                                206.01 x 171.99 um       277.614 x 231.660 um
macros                             18                       30, 24 of them in the lanes
``clk_core`` and ``rst_core_n``    south edge               east edge, middle of the lane
                                                            stack
pin layers                         M4 west and east, M5     M4 and M6 west and east, M5
                                   south                    south
M9 straps of each net              19                       26
static drop                        1.47% VDD, one level     0.89% top and 0.54% lane, VDD
core-family window at SS           299 +/- 15 ps            300 +/- 15 ps
longest scan chain                 1,485 flops              4,417 flops
power, workload, TT                79.3 mW                  121.4 mW
views under ``handoff/``           LEF and six models,      LEF and six models,
                                   checked at sign-off      written flat, checked at
                                                            sign-off
=================================  =======================  ==============================

Open items of duc4
~~~~~~~~~~~~~~~~~~

* With the layout tool's switching-neighbour term, hold at FF misses by
  5.7 ps on one scan-in endpoint of lane 3, and setup in ``func`` at FF by
  up to 27.7 ps on two scan paths of lane 0 (Crosstalk, above).
* The top delivers the lanes' clock pins up to 140.3 ps after ``clk_core``
  at SS (derated, late), over the specification's 120 ps. The lane's tree
  makes up for it inside the window.
* ``duc4.gds`` holds the 30 macros as empty cells.

Integration notes
=================

Apurimac-DUC is hardened as one flat block, ``duc``, in ASAP7, built with
``NUM_LANES = 2``. It holds 18 memory macros and is signed off at SS (0.63 V,
100 C) with clk_core at 1,350 MHz, in two modes: ``func`` for the mission and
``shift`` for scan. The ports, their transfer rules and their budgets are
given in Apurimac-DUC interface.

Every measured figure in this guide names its run. Run signoff-3 is the
sign-off run of the current layout, and ``make signoff`` from a clean checkout
rebuilt the same layout as run signoff-4. When the block is signed off again,
the figures are replaced table by table.

Outline
-------

The block is a rectangle with its long side east-west. The core is inset by
1.08 um on every side, and the standard-cell rows and the macros stand inside
it.

=================  ======================  =========
figure             value                   run
=================  ======================  =========
die                206.01 x 171.99 um      signoff-3
die area           35,431.7 um2            signoff-3
core               203.85 x 169.83 um      signoff-3
synthesized cells  86,702                  signoff-3
placed cells       98,372                  signoff-3
macros             18                      signoff-3
=================  ======================  =========

The LEF view blocks M1 to M9 over the whole outline, so the top routes nothing
across the block and reaches it only at its pins.

Pins
----

The signal pins are 24 nm wide and 84 nm deep, on M4 at the west and east
edges and on M5 at the south edge. The north edge has no pins. The tables
give each group's span along its edge, measured from the south-west corner
(``y`` on the west and east edges, ``x`` on the south edge), as placed in the
DEF of run signoff-3. The bits of a group are not in index order, so take
each bit's position from the LEF.

West edge, ``x = 0``, M4, 140 pins:

===================  =====  ================
pins                 count  span (um)
===================  =====  ================
``fh_data[127:0]``   128    6.97 to 59.29
``fh_tag[7:0]``      8      5.05 to 57.37
``fh_valid``         1      57.61
``fh_ready``         1      57.13
``clk_fh``           1      36.01
``rst_fh_n``         1      58.09
===================  =====  ================

East edge, ``x = 206.01``, M4, 131 pins:

=====================  =====  ================
pins                   count  span (um)
=====================  =====  ================
``jesd_data[127:0]``   128    17.53 to 129.13
``jesd_valid``         1      38.89
``clk_jesd``           1      72.25
``rst_jesd_n``         1      49.21
=====================  =====  ================

South edge, ``y = 0``, M5, 56 pins:

======================  =====  ================================
pins                    count  span (um)
======================  =====  ================================
``ring_in_data[7:0]``   8      74.41 to 76.09
``ring_in_frame``       1      78.25
``ring_out_data[7:0]``  8      80.89 to 82.81
``ring_out_frame``      1      80.65
``clk_ring``            1      77.77
``rst_ring_n``          1      81.61
``clk_core``            1      108.25
``rst_core_n``          1      118.81
``scan_mode``           1      107.53
``scan_en``             1      110.17
``scan_in[15:0]``       16     5.29 to 8.41, and 200.65 to 200.89
                               for ``scan_in[8]`` and ``scan_in[9]``
``scan_out[15:0]``      16     91.69 to 95.29
======================  =====  ================================

Note that ``scan_in[8]`` and ``scan_in[9]`` sit at the east end of the south
edge, far from the other chain inputs.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's mesh on M8 and M9. Connect the
chip grid to the M9 straps. Signals inside the block use M1 to M7.

=====  =====  ==========  ======  =====  =====  ==========================
net    layer  direction   straps  width  pitch  strap edges (um)
=====  =====  ==========  ======  =====  =====  ==========================
VDD    M9     vertical    19      1.6    10.8   ``x`` 4.88 to 199.28
VSS    M9     vertical    19      1.6    10.8   ``x`` 2.28 to 198.28
VDD    M8     horizontal  16      1.6    10.8   ``y`` 4.88 to 166.88
VSS    M8     horizontal  16      1.6    10.8   ``y`` 2.28 to 164.28
=====  =====  ==========  ======  =====  =====  ==========================

The M9 straps run from ``y`` = 1.07 to 170.92 um and the M8 straps from
``x`` = 1.08 to 204.93 um. Widths, pitches and edges are in um.

The specification's budget for static IR drop is 3% of the supply per rail,
counted from the chip's supply to the cells. In a hierarchy the drops add, so
the block's own drop is taken from that budget and the top's grid must stay
within the rest, from the chip's supply to the block's M9 straps.

======  ================  ======================  ======================  =========
rail    block's drop      worst point             left for the top        run
======  ================  ======================  ======================  =========
VDD     1.47% (10.3 mV)   output buffer, antenna  1.53% (10.7 mV)         signoff-3
                          2 (200.75, 102.43)
VSS     1.50% (10.5 mV)   output buffer, antenna  1.50% (10.5 mV)         signoff-3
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

The block draws 79.2 mW at TT on the testbench's sustained workload (run
signoff-3). This figure is an estimate, because the macros' share rests on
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
registers, in ps. The mean arrival is the sign-off report's, midway between
early and late arrival over the clock's registers. The latest arrival and the
skew are those of the project's clock report (``make check-clocks``), at SS on
the extracted routing without derate.

==========  =========  =====  =====  =====  =======  =======  =========
clock       registers  mean   mean   mean   latest   skew     run
                       SS     TT     FF     SS       SS
==========  =========  =====  =====  =====  =======  =======  =========
clk_core    3,378      274.6  203.2  163.9  287.9    11.6     signoff-3
clk_div2    6,414      272.2  201.8  163.1  281.4    6.9      signoff-3
clk_div4    9,575      278.2  204.7  164.0  308.0    31.8     signoff-3
clk_fh      418        96.3   69.5   54.9   108.9    13.9     signoff-3
clk_jesd    173        89.1   64.8   51.6   97.3     8.7      signoff-3
clk_ring    278        110.3  79.8   63.1   113.0    2.8      signoff-3
==========  =========  =====  =====  =====  =======  =======  =========

The port budgets of the interface guide are taken from the clock edge as it
reaches the port registers inside the block. The block's constraints refer
every input and output delay to a register whose arrival is near the mean.
The Liberty models carry the insertion in their port arcs, so a top-level
timing run with them adds it by itself. To spend the budgets as written, let
each clock reach the block's pin earlier than the neighbour's registers by
about the mean arrival at that corner.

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
if either one moves.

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
carry no data and keep 100 ps.

The table gives the chains of the final netlist of run signoff-3, as traced
and shifted by ``make check-scan``.

=======  ==============  ==========
chain    clock           flops
=======  ==============  ==========
0 to 11  clk_core        1,485 each
12       clk_core        1,473
13       clk_fh          359
14       clk_jesd        162
15       clk_ring        275
total                    20,089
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
     - outline, pins, supply pins and obstructions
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
   * - crossing arrivals report
     - the clock arrivals at both ends of the crossings among clk_core,
       clk_div2 and clk_div4, with the worst pairwise skew
   * - divider phase log
     - the clk_core edge of the first clk_div4 pulse after each reset, in
       simulation

Each Liberty model is written in a session of its own corner (SS at 0.63 V and
100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C), without the port driving
cells, and with the clock insertion in its port arcs. The kit has one set of
wire parasitics, so the three SPEF files carry the same values.

The kit has no layout for its memory macros. In ``duc.gds`` the 18 macros
are therefore empty cells under their macro names, and the top's stream-out
must fill them. The sign-off's LVS and DRC took the macros as their LEF pins.

The LEF and the six Liberty models are also committed under ``handoff/``.
The sign-off command's rebuilt check compares them with the ones just built:
the LEF must be equal and the Liberty figures must agree within 1%. To rebuild
the views, run ``make views`` and compare the result with ``handoff/``, or run
``make signoff``, which writes the views and runs that check.

==============================  ======================================  =========
check                           result                                  run
==============================  ======================================  =========
rebuilt views against           not applicable, no committed view was   signoff-3
``handoff/``                    listed
==============================  ======================================  =========

Open items
----------

These items are known and do not stop sign-off:

* The block is built with ``NUM_LANES = 2`` and holds 18 macros, not the 30 of
  four lanes. Four lanes build and simulate, but their 159,000 cells do not
  fit one sign-off run on the build machine.
* The clock tree puts the core-derived registers between 274 and 308 ps,
  inside the 380 and 450 ps limits but below the specification's target of
  330 ps plus or minus 15 ps. With the 5% late derate on the unshared paths,
  clk_div4 skew reads 77.8 ps (run signoff-3).
* The macros have typical-only timing, so the figures that rest on them are
  estimates.
* The input buffers are laid out with the run-time copy of the kit's view
  described above.
* ``duc.gds`` holds no layout for the macros.

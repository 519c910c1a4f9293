Integration notes
=================

Apurimac-DUC is hardened as one flat block, ``duc``, in ASAP7. It is signed
off at SS (0.63 V, 100 C) with clk_core at 1,350 MHz, in two modes: ``func``
for the mission and ``shift`` for scan. The outline is a rectangle with its
long side east-west, and the LEF view gives its size and pin positions. The
ports, their transfer rules and their budgets are given in Apurimac-DUC
interface.

Supplies
--------

The block's supply pins (``VDD`` and ``VSS``) are on its power mesh on M8 and
M9, and you connect the chip grid to them there. Signals inside the block are
routed on M1 to M7 and the mesh covers M8 and M9, so the block leaves no
routing tracks for the top over its area.

The block's static IR drop counts against the chip's budget of 3% per rail,
and the drop of the top's grid up to the block's pins adds to it. Take the
block's figure from its sign-off report and plan the top's grid for the rest.
The block's analysis assumes 1.5 mW for each single-port macro and 2.0 mW for
each two-clock macro, 51 mW for the 30 macros at four lanes.

Clocks and resets
-----------------

==============  =====  ======================================================
pin             side   expected source
==============  =====  ======================================================
``clk_core``    south  the chip PLL, 1,350 MHz
``clk_fh``      west   the fronthaul deframer's clock, 390.625 MHz
``clk_jesd``    east   the JESD204C transport clock, 245.76 MHz
``clk_ring``    south  the register ring's clock, 100 MHz
``rst_core_n``  south  the chip reset controller
``rst_fh_n``    west   the fronthaul side's reset
``rst_jesd_n``  east   the JESD204C transport's reset
``rst_ring_n``  south  the register ring's reset
==============  =====  ======================================================

The four clocks are asynchronous to one another, and the block makes its
divided clocks from clk_core itself. The port arcs of the Liberty views include
the block's own clock insertion delay, so you balance the top's clocks against
those arcs.

The resets need no synchronization at the top, because each is released
through a synchronizer inside the block. Their rules and minimum lengths are
in Apurimac-DUC interface (Resets).

``fh_ready`` and ``jesd_valid`` are cleared asynchronously by their resets,
and that clear is not timed against the port clocks. A neighbour that samples
one of them in the cycle in which a reset is asserted can see it change inside
its setup window. To avoid this, either assert the reset while the neighbour
is itself held in reset, or let the neighbour ignore that cycle.

Scan
----

``scan_mode`` and ``scan_en`` must be driven low and held static in mission
mode, from the chip's test controller or by a tie. The ``func`` constraints
set both to 0 by case analysis, so the block's mission timing does not hold
if either one moves. In shift mode both are high and every port clock runs at
200 MHz. The 16 chains and their clocks are listed in Apurimac-DUC
interface (Scan).

Port budgets
------------

The block meets the budgets in Apurimac-DUC interface (Timing budgets). The
West budget of 0.9 ns assumes that the fronthaul deframer abuts the block's
west edge, so place the deframer against it with short wires. The East budget
of 1.8 ns allows for a channel between the block and the JESD204C transport.

The constraints assume that every input is driven by a ``BUFx4_ASAP7_75t_R``
and that every output drives the load below.

=====================================  ========
ports                                  load
=====================================  ========
``fh_*``                               3 fF
``jesd_*``                             10 fF
``ring_*``, clocks, resets and scan    5 fF
=====================================  ========

Hand-off views
--------------

``make views`` builds every view from the routed block into
``build/handoff/``.

=======================  ==========================================
view                     content
=======================  ==========================================
GDS                      the routed layout with the macros merged
LEF                      outline, pins and blockages
Liberty                  one view per corner
netlist                  the routed Verilog netlist
SPEF                     parasitics of the routed block
SDC                      one file per mode (``func``, ``shift``)
=======================  ==========================================

Every macro has a typical-only timing view, so the block's timing through its
macros rests on that view derated by 10%, and every figure that depends on it
is an estimate. Because every port is registered, the port timing in the
Liberty views starts or ends at a register and does not pass through a macro.
The block's internal closure still carries this estimate.

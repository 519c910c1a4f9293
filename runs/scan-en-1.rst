Timing scan_en in shift mode
============================

Every shift SDC held ``scan_mode`` and ``scan_en`` at 1 by case analysis,
while the ports file gave both the 1.0 ns shift budget. The budget timed
nothing, and the path from ``scan_en`` to the scan enable of every flop and
to the lane gates was timed in no mode, since ``func`` holds both pins at 0.

The shift SDCs of duc, the lane and duc4 now hold ``scan_mode`` alone.
``scan_en`` keeps the 1.0 ns budget on clk_core (clk_div4 in the lane), and
``scan_mode``, static in both modes, has none. With ``scan_en`` free, the
shift sessions also time the functional input of every scan flop at the
200 MHz shift clocks.

Trial on the release 1.1 layouts
--------------------------------

Before the change was made, the release 1.1 layouts (rebuilt on this machine
from commit 7e2b573, DEFs equal to the release run's) were timed with the
new shift SDCs, extracted parasitics, one corner per session:

=====  ======  ==================  ================  ====================
level  corner  worst shift setup   worst shift hold  worst hold from
                                                     ``scan_en``
=====  ======  ==================  ================  ====================
duc    SS      +2,063.4 ps         +34.4 ps          +67.7 ps
duc    FF      +2,980.0 ps         +9.9 ps           +22.5 ps
lane   SS      +2,210.4 ps         +32.7 ps          +106.1 ps
lane   FF      +2,527.5 ps         +9.3 ps           +38.3 ps
=====  ======  ==================  ================  ====================

The sign-off command, run on duc's release layout with the new constraints
and ``--only sdc,constrained,slack``, passed all three::

  PASS  slack        42 of 42 items passed, 315 s
  PASS  constrained  19 of 19 items passed, 920 s
  PASS  sdc          23 of 23 items passed, 920 s

A first trial without the built-tree setting read the ``scan_en`` budget
from the ideal clock edge and showed hold misses of up to -208.9 ps from the
input ports. That setting, which the project's SDCs expect after the clock
tree, counts the budget from the mean clock arrival, as sign-off does.

The layouts of the mended RTL were built with these constraints, and their
sign-off runs (signoff-11, lane-5, duc4-6) time ``scan_en`` in shift mode.

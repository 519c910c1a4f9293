Pin-edge obstruction at the input buffers
=========================================

The layout reads a run-time copy of the kit's fakeregfile_128x64 view whose
M4 obstruction reaches the pin edge, for the reason given in the record of
run signoff-2 under "Cause of the router violations". Run ibuf-1 tried to do
without that copy. The layout and the sign-off read the kit's view unchanged,
and the floorplan drew a routing obstruction on M4 at each of the four input
buffers instead, right after macro placement.

The obstruction was derived from the view, not from fixed coordinates. It ran
from the inner edge of the signal pins (24 nm inside the macro) to the start
of the view's own M4 obstruction (0.1 um), over that obstruction's full
height, and was turned with each instance's orientation (R0 and MY). The pins
were left open, so that the router could reach them from outside the macro.
The step stops if the view has no open gap between its pins and its
obstruction, and it did so when given the edited copy. The floorplan log
reads::

  floorplan: blocked M4 from 0.024 to 0.100 um at the pin edge of 4 input buffers

The run was built on 8 threads from synthesis on, which gave the same netlist
as signoff-3, and was judged with ``--only routing,drc,lvs,slack``.

Results
-------

The router did not route around the obstruction. Its pin wires and via
landings went into the gap as they did with the kit's view alone, now
through the obstruction as well, and met the supply strips. Every violation
lies on the four pin edges (x near 16.1 um for the R0 buffers and 32.8 um for
the MY ones). The likely reason is that the router derives its pin access
from the macro's own view, which an obstruction in the block does not change,
so the obstruction only made the same wires illegal. Detailed routing took
884 s against 13 s with the copy, and the ECO stage ended with 3,233
violations. The router's own words on it are kept with the tools' notes.
From the route log and its report::

  route: 3238 violations after detailed route
  violation type: Lef58EolKeepOut
        srcs: net:_021261_ net:VSS
        bbox = (16.1280, 5.1360) - (16.1530, 5.1600) on Layer M4

Of the 3,238 violations, 1,097 are between a pin wire and a supply strip and
2,141 between neighbouring pin nets (2,373 on M4, 620 on M5). From the
sign-off report::

  PASS  slack        42 of 42 items passed, 1903 s
  FAIL  lvs          6 of 7 items passed, 441 s
        fail shorts: 36 shorts: VDD to VSS to _021133_ to _021141_, _025832_ to net10592, ...
  FAIL  routing      3 of 17 items passed, 2924 s
        fail rules/Short/M4: 874 in .../routing/violations.txt: VDD and _021141_ at 16.140 134.556 um, ...
        fail rules/Metal_Spacing/M4: 870 in .../routing/violations.txt: VDD and _021071_ at 32.763 133.716 um, ...

The sign-off's drc check had not ended when this record was written (33 of
76 windows after 52 minutes), so the DRC figure of this run is open. The
router's count and the routing and lvs checks already decide the case.

=====================  =============  =============  ===============
figure                 kit view       edited copy    kit view and
                       (signoff-1)    (signoff-3)    obstruction
                                                     (ibuf-1)
=====================  =============  =============  ===============
router violations      1,359          0              3,238
DRC markers            20             0              not ended
LVS shorts             2              0              36
setup, func, SS        +46.5 ps       +60.4 ps       +59.7 ps
hold, func, FF         +9.1 ps        +10.0 ps       +6.0 ps
=====================  =============  =============  ===============

Outcome
-------

The obstruction does not replace the copy, so the layout and the sign-off
keep reading the edited view that ``flow/abstracts.sh`` writes, and the
floorplan is unchanged. A fix without a copy would have to change what the
router takes for pin access at these pins, which was not tried.

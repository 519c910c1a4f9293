CI gate with hold at FF and both modes
======================================

The routed-layout gate of CI (``checks/flow_gate.tcl``, run by ``ci-flow``,
``ci-lane-gate`` and ``ci-duc4-gate``) read the SS views and the ``func``
constraints alone and judged each clock's worst max-delay path. A hold miss
at FF, the corner that the fast-to-slow ready returns set, or any miss in
shift mode passed CI and was seen only by ``make signoff``.

The gate now times four sessions per level, each with one mode and one
corner loaded: ``func`` and ``shift`` at SS and at FF. Setup is judged at SS
and hold at FF, and each clock's worst of both is printed. duc4 reads the
lane's view of the session's mode and corner. The ``func`` SS session keeps
the structural checks (placement, macros, supplies, routes, unconstrained
endpoints). A negative slack fails unless ``signoff/pending`` lists that
item (``LEVEL:slack:hold/func/FF`` and so on) or ``LEVEL:slack`` as a whole.

Extraction not seen by the timer
--------------------------------

While the sessions were built, the old gate was found to time with no wire
at all. Its ``extract_parasitics`` had no ``-for_timing``, so the result
stayed with the extractor, and 44,912 drivers of the lane had no parasitics
in the timer. Every setup figure that the gate printed was optimistic: on
the lane's release layout it read +71.0 ps where sign-off reads +17.9 ps,
and duc4's -7.4 ps of run ci-5 was a figure without wires too. The gate now
hands the extraction to the timer, fails when a loaded driver has no
parasitics (with the option removed it failed on 44,275 drivers), and reads
the SDC after the parasitics, so that the port budgets count from extracted
arrivals.

Which database
--------------

On the release 1.1 layouts, rebuilt on this machine from commit 7e2b573 with
DEFs equal to the release run's, the four sessions gave (worst setup at SS,
worst hold at FF, in ps):

==========================  ===========  ============  ==================
database                    func setup   shift setup   hold, both modes
==========================  ===========  ============  ==================
duc, route                  +42.6 div2   +2,249.7      +2.8 div4
lane, route                 +18.0        +2,210.8      **-15.6** div4
lane, ECO                   +18.7        +2,209.7      +8.9 div4
duc4, ECO                   +13.5 core   +2,149.4      +7.1 div4
==========================  ===========  ============  ==================

The lane's route stage alone misses hold at FF, which its ECO repairs, so a
gate on the route database would fail a layout that signs off. The gate now
reads the ECO database of every level, the one that the finish stage takes,
as duc4's gate already did.

Negative tests
--------------

Each level's gate also runs its ``func`` FF and ``shift`` FF sessions with
100 ps more hold uncertainty and an empty pending list, and must fail. On
the release 1.1 layouts::

  selftest flow_gate_duc_hold_func: pass, failed as expected: flow_gate: FAIL clk_core hold -89.6 ps at func FF, and /dev/null lists no duc:slack:hold/func/FF item
  selftest flow_gate_lane_hold_shift: pass, failed as expected: flow_gate: FAIL clk_div4 hold -91.1 ps at shift FF, ...
  selftest flow_gate_duc4_hold_shift: pass, failed as expected: flow_gate: FAIL clk_core hold -87.4 ps at shift FF, ...

On the layouts of commit 81e1a26 (the mended RTL, with the shift constraints
that time ``scan_en``) duc's gate gives +33.9 ps setup (clk_div2) and
+11.6 ps hold (clk_ring, both modes), the lane's +11.1 ps and +9.8 ps, and
both negative tests fail as they should (duc -86.0 ps). duc4's figures are
in run ci-11.

Time
----

A session takes 36 to 43 s on one thread at duc, 9 to 12 s at the lane and
10 to 12 s at duc4. The four run side by side, so a level's gate with its
negative tests takes 71 s (duc), 18 s and 21 s, against 30, 9 and 10 s for
the old single session.

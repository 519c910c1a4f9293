Release run of release 1.1
==========================

Run release-2 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 7e2b573, with an empty build folder and an empty ``HOME``, on the
15-core machine with 8 layout threads. The clone stood beside the project's
lock folder, so the sign-off command compared the lock too. The make ended
with exit 0 after 8,795 s (2 h 27 min).

==============================================  ===========  ========
step                                            end (UTC)    minutes
==============================================  ===========  ========
start                                           23:09        0
layouts and views: duc beside the lane, then    23:38        29
duc4 once the lane's views were written
duc: sign-off command                           00:12        33
duc: equivalence, project checks, scan shift,   00:18        6
views read-back
lane: sign-off command, equivalence             00:35        17
duc4: sign-off command                          00:56        21
duc4: equivalence, flat checks, views           01:36        40
read-back, lane read-back
==============================================  ===========  ========

duc ran beside the lane only while both were laid out, each make on 8
threads, which the machine's 47 GB held. The three sign-off runs followed
one at a time.

Verdicts
--------

::

  SIGNOFF PASS duc: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS duc4: 31 passed; not applicable: frozen, antenna, faults
  PASS  lock         2 of 2 items passed      (each level)
  PASS  rebuilt      7 of 7 items passed      (duc, and duc4's views committed in handoff/)
  PASS  record       18 of 18 items passed    (each level)

Every report is marked as a release (``"release": true``) and lists nothing
as not run. The project's checks that followed all passed:

=================================  =============================================
level                              checks
=================================  =============================================
``duc``                            equivalence (76 s), divider phase, four-state
                                   reset, clock report, crossing report (12.3
                                   ps), SLVT share, floorplan, scan shift of 16
                                   chains, views read-back (largest difference
                                   62.6 ps worse through the model)
``lane``                           equivalence (15 s)
``duc4``                           equivalence (9 s), flat timing in both modes
                                   at SS, TT and FF, clock report and lane
                                   context, crossing report, clock spread,
                                   crosstalk estimate, divider phase, four-state
                                   reset, utilization, drop shares, SLVT share,
                                   floorplans of both levels, scan shift of 16
                                   chains, views read-back against the routed
                                   ``duc4`` (2.5 ps better at most) and against
                                   both levels flat (1.8 ps better at most),
                                   abstract
=================================  =============================================

The lane's read-back against the flat layout is a report and gave its
figures of run views-duc4-3::

  lane_readback: largest difference -24.6 ps, tolerance 3.0 ps better and 70.0 ps worse than the flat layout
  lane_readback: FAIL 36 pin figures differ by more than the tolerance or are timed on one side only

All 36 figures are on ``scan_out[0..2]`` of the four lane copies, listed as
open in the README and the release notes.

Rebuilt layouts
---------------

The clean build reproduced the layouts of runs signoff-10, lane-4 and duc4-5
byte for byte, and the views written from them equal the committed ones:

=======  ==================  ====================
level    final DEF sha256    earlier run
=======  ==================  ====================
duc      465562ebf24f1a01    signoff-10
lane     3b424c9a18fda7cd    lane-4
duc4     6fd1b41da0b04546    duc4-5
=======  ==================  ====================

Every figure of the three sign-off reports equals that of the earlier run of
its level; only the simulation times differ. The logs of the flat timing, the
clock and crossing reports, the crosstalk estimate, the SLVT share and the
three read-backs equal those of the same checks on the working build, once
their tool banners and timings are left out.

Against the README
------------------

Line by line, every figure of the README's tables of ``duc``, the lane and
``duc4`` is a figure of this run: the sign-off figures from its reports, the
flat and clock figures from its project checks. Nothing differed, so the
README's figures needed no change from those of runs signoff-10, lane-4 and
duc4-5 and of the checks on their layouts.

Not run
-------

The crosstalk estimate at TT, and couplings across the lanes' edges, as in
run crosstalk-1. The peak memory of the run was not recorded.

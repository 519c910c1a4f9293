CI with the function checks beside the flow
===========================================

Run ci-1 is ``.ci/run`` in a fresh clone of commit 5ef682b with an empty
build folder and an empty ``HOME``, on the 15-core machine while other layout
runs shared it.

Before this run, ``make ci`` ran its parts one after another: the sign-off
command's function checks (bench, coverage and mutants on 4 cores), then the
flow through detailed routing, the ECO and finish stages that the equivalence
check needed for its netlist, and the layout checks. The rehearsal of commit
bd337d7 took 54 minutes, and the CI of that landing 1,597 s.

Two changes shortened it. ``.ci/run`` now calls ``make -j 3 ci``, so the
function checks run on the cores that the flow's eight threads leave free (7
here). The equivalence check now proves the routed netlist, which the
routing stage writes, so CI no longer runs the ECO and finish stages, whose
extraction at two corners took about 7 minutes. The flow keeps the thread
count of ``make signoff``, so CI lays out the same block.

The first try started the floorplan and scan checks before placement had
written its database, and both failed on the missing file. The layout checks
now wait for placement (``ci-checks``).

::

  PASS  mutants      2 of 2 items passed, 580 s
  flow_gate: PASS
  router_violations: 0 violations after detailed route
  equiv: PASS, equivalent in 72 s
  scan_shift: PASS 16 chains
  ci: passed in 881 s

==========================  =============  =============
part                        before         ci-1
==========================  =============  =============
mutants                     848 s          580 s
whole run                   54 min         881 s
==========================  =============  =============

The early run on the placed layout ran beside the mutants, and its timing
checks took 13 minutes there.

Run ci-2 repeated ``.ci/run`` in a fresh clone of commit 529cbe7, with the new
clock tree and the views read-back, on the otherwise idle machine. It passed
in 776 s, with the mutants at 561 s and equivalence of the routed netlist in
58 s.

Run ci-3 repeated ``.ci/run`` in a fresh clone of commit 2a42f88 (the flush
fix, with the starved resets in the run ``underflow``), with an empty
``HOME``, while the whole sign-off run signoff-6 shared the machine. It passed
in 1,469 s. The later commits before the release change the ECO stage, which
CI does not run, the ECO stage's stamp in ``tools/backend.mk``, the hand-off
views and the documents.

Run ci-4 repeated ``.ci/run`` in a fresh clone of commit 01ed240, the release
commit, with an empty ``HOME``, while the release run release-1 shared the
machine. It passed in 973 s.

Run ci-5 repeated ``.ci/run`` in a fresh clone of commit 5321f52 with an empty
``HOME`` and an empty build folder, the first with the lane and duc4 in CI.
Beside duc's checks it ran the function checks of the lane and of duc4
(design, bench, coverage and mutants), the lane's flow to its views, duc4's
flow through detailed routing with those views, the flow gate, the early
sign-off run and the equivalence check at each level. The whole sign-off run
of duc4 (run duc4-2) shared the machine for its last 50 minutes. It passed in
3,093 s::

  flow_gate: PASS                  (lane, duc4; no unconstrained endpoint)
  router_violations: 0 violations after detailed route   (duc, lane, duc4)
  SIGNOFF PARTIAL lane (not signed off): 4 passed ...     (function, early)
  SIGNOFF PARTIAL duc4 (not signed off): 4 passed ...     (function, early)
  equiv: PASS, equivalent in 101 s / 31 s / 11 s          (duc, lane, duc4)
  ci: passed in 3093 s

On duc4's routed layout the gate read clk_div4 at -7.4 ps with the lane's SS
model and its own extraction, and let it through because ``signoff/pending``
lists duc4's slack. The lock
check is not applicable in a clone that has no lock beside it.

Run ci-6 repeated ``.ci/run`` in a fresh clone of commit 3fe34cd, the commit
on which both levels of duc4 signed off, with an empty ``HOME`` and an empty
build folder, while the project's own checks and their negative tests ran
beside it. It passed in 2,083 s::

  pending_gate: duc4:equivalence passed
  ci: passed in 2083 s

duc4's flow now runs through its ECO, and the flow gate reads the ECO's
database. The clone's routed DEF of duc has the sha256 of release 1.0's
(6d6d9d92...), with the changed route stage.

Run ci-7 ran ``.ci/run`` in a fresh clone of commit 2cc114d with an empty
``HOME`` and an empty build folder, beside the sign-off runs of duc and the
lane. It failed after 2,727 s at the lane's early sign-off run, on three
checks of the lane's constraints that the lane's whole sign-off run then
failed too::

  FAIL  constrained  crossings/func: clk_lane_div4 to clk_div4: no bound on the paths to ... and 559 more
  FAIL  sdc          uncertainty/func: clk_lane_div4: no [[timing.clock]] gives uncertainty_ns
  FAIL  exceptions   1 of 10 exceptions match no path in any mode: set_false_path at constraints/lane/ports.sdc:128
  make: *** [Makefile:136: ci-lane] Error 1

Commit b9af875 mended them (runs/lane-4.rst, build 4).

Run ci-8 repeated it in a fresh clone of commit b9af875, which mends those
constraints, beside the lane's sign-off run and duc4's layout. It passed in
2,896 s, with every level's early sign-off run, flow gate and equivalence
check::

  pending_gate: lane:equivalence passed
  pending_gate: duc4:routing passed
  pending_gate: duc4:equivalence passed
  ci: passed in 2896 s

The commits after b9af875 add duc4's last slew repair in the ECO (1a81460),
which CI's run of duc4's ECO would take in, and documents; CI was not run
again on them.

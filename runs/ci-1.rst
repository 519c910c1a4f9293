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

CI by target, and three streams
-------------------------------

The build folder of run ci-8 dates every step of it. A stage's or check's
log is created when the step starts and last written when it ends, and a
sign-off run's folder holds its start and its report. The table gives those
dates in minutes after the start of ``make ci``. A wait is the time from the
end of a target's last input to its own start. The whole run took 2,896 s and
255 CPU minutes (``time``), beside the lane's sign-off run and duc4's layout.

=====================================  =====  =====  =======  =====  ======================
target (run ci-8)                      start  end    minutes  wait   threads or jobs
=====================================  =====  =====  =======  =====  ======================
duc function checks (``ci-function``)  0.0    12.8   12.8            7 jobs
duc synthesis to placement             0.0    1.5    1.5             8
duc clock tree                         1.5    3.6    2.1             8
duc routing                            15.6   17.2   1.6      12.0   8
duc early run (``early``)              2.6    20.4   17.8     1.1    6 sessions, then 2
floorplan, scan and negative tests     3.6    17.4   13.8     2.1    1, Verilator 15
(``ci-checks``)
duc flow gate (``ci-flow``)            19.5   21.7   2.2      2.3    1
duc equivalence (``ci-equiv``)         20.4   24.0   3.6      3.2    8
lane synthesis to placement            0.0    0.8    0.8             8
lane clock tree                        0.8    2.6    1.8             8
lane routing                           12.9   13.5   0.6      10.3   8
lane ECO                               17.4   19.4   2.1      3.9    8
lane finish                            21.7   24.1   2.4      2.2    8
lane GDS and views                     24.1   26.6   2.6             1, and 7 sessions of 2
duc4 synthesis to placement            26.4   27.1   0.7             8
duc4 clock tree, routing and ECO       27.1   34.8   7.6             8
lane function checks                   17.3   27.1   9.8      4.5    7 jobs
duc4 function checks                   27.2   40.6   13.4            7 jobs
lane gate, early run, equivalence      40.7   46.1   5.4      27.2   1, 6 then 2, 8
duc4 gate, early run, equivalence      46.1   48.3   2.1      11.4   1, 6 then 2, 8
whole run                              0.0    48.3   48.3
=====================================  =====  =====  =======  =====  ======================

The function checks made the critical path. Under ``make -j 3`` the three
levels' mutant runs went one after another, 36 minutes in all, and the
lane's and duc4's gates, early runs and equivalence checks waited behind
them, although duc4's ECO had ended at 34.8 minutes. The layout stages and
duc's checks queued for the three job slots, 37 minutes of waits in all.
The scan check's simulation took 13.7 minutes to build. Verilator's build
ran inside CI's make and took its compile jobs from make's slots, so its 40
compiles ran one at a time, for 9.0 minutes::

  - Verilator: Walltime 821.059 s (elab=19.427, cvt=250.898, bld=538.580); cpu 144.279 s on 15 threads

CI now runs as ``make -j 20 ci`` in three streams side by side, each at a
pinned thread count:

* The lane's flow and then duc4's, the longest chain, in makes of their own
  on 6 threads (``CI_LEVEL_THREADS``). duc4's make starts once the lane's
  abstract and functional models are written, with the lane's GDS and other
  views still going on beside it. It must start after them, because duc4's
  stages stamp the lane's views among their inputs.
* duc's flow and its checks on 8 threads, as in ``make signoff``, so that CI
  still lays out the block of the sign-off build.
* The function checks of all three levels at once, on 4 jobs each. They
  leave out the lock check, which every early run makes.

Each level's early run starts after its placement, its equivalence check
after its routing, and its gate after its routing (duc, the lane) or its ECO
(duc4). No check is left out.

The scan check builds its simulation outside the calling make's job slots,
on ``SCAN_JOBS`` compile jobs (4 in CI), and in a folder of its own, where
it also writes its cell models. A second run on the same folder waits until
the first has ended. ``make check-scan`` builds beside its log in
``build/checks/scan``, in a folder named after the netlist's stage, and its
negative test in another. duc4's scan check and its negative test build in
separate folders under ``build/scansim``.

=====================================  ===========  =============
end of (minutes)                       ci-8         expected
=====================================  ===========  =============
duc's early run                        20.4         19.3
duc's gate and equivalence check       24.0         8.8
scan check                             17.4         7.0
lane's views                           26.6         9.0
duc4's ECO                             34.8         16.6 to 17.7
duc4's gate, early run, equivalence    48.3         16.9 to 18.0
function checks                        40.6         13.4 to 18.0
whole run                              48.3         20 to 25
=====================================  ===========  =============

Measured: every figure of run ci-8 above. In a scratch clone on this
machine, at a load of about 20, duc4's function checks on 4 jobs with no
layout and no lane view in the build folder passed with ci-8's figures (28
of 30 and 17 of 20 mutants caught) in 1,079 s, at most 3.9 GB. Two scan
checks started together on ci-8's placed layout of duc, the check and its
negative test, passed in their own folders in 444 s on 2 jobs each
(Verilator 437 s each), and the negative test failed on its broken chain as
it must. duc4's two scan checks started together through ``make``, on
ci-8's routed duc4 and final lane, passed in their own folders in 286 s on 8
jobs each, the negative test failing on its broken chain 12. On a small
design, Verilator's build took 16.1 s inside a make with no free job slot,
16.9 s on one job and 10.0 s on 4 jobs with the make's flags removed.

Estimated: the new run's times. Each comes from ci-8's running times with
the waits taken out. The end is set by duc's early run, 17.8 minutes after
placement at 1.5, and then by the lane and duc4, 16.9 minutes on 8 threads
and about a minute more on 6 in routing and the ECOs. The function checks
took 13.4 minutes on 7 jobs in ci-8 and 18 minutes on 4 jobs on the loaded
machine here. All of it needs the 255 CPU minutes of ci-8, 17 minutes of
all 15 cores, most of them in the first ten minutes, so the streams will
slow each other there. Not run: a whole CI with these changes. The lane's
and duc4's layouts on 6 threads differ from those of the main build on 8,
and were not built here, so their gate slacks and router counts are
unchecked. The memory of the whole run was not measured. Of its parts,
duc4's function checks took at most 3.9 GB, the six timing sessions of
duc's early run 5.2 GB together on ci-8's placed layout (in their first
three minutes), and a scan check's Verilator build 1.8 GB for duc and 2.5 GB
for duc4.

Run ci-9
--------

``.ci/run`` in a fresh clone of commit a2b7e73, with an empty build folder
and a ``HOME`` of its own, passed in 1,364 s (22.7 minutes) against ci-8's
2,896 s, with the three streams side by side and the lane and duc4 on 8
threads. duc4's negative tests of the flat checks ran beside it on 2 to 4
threads. Times from the stage files of its build folder, in minutes from the
clone:

========================================  =======
stage                                     done at
========================================  =======
lane routing / ECO / views                4 / 6 / 10
duc routing                               7
lane early run                            8
duc4 early run                            13
duc4 routing / ECO                        15 / 22
CI passed                                 22.7
========================================  =======

The critical path is now the lane and then duc4, ending with duc4's ECO.
CI rebuilt the signed-off databases byte for byte: the lane's routed
database, duc's routed database and duc4's ECO database have the sha256 of
the main build's (333b5456..., 3c133e05..., 97367a5b...).

Run ci-10
---------

``.ci/run`` in a fresh clone of commit e381ffe (release 1.1 with its notes),
with an empty ``HOME`` and an empty build folder, passed in 1,070 s on the
15 cores, against ci-9's 1,364 s. It ran on an otherwise idle machine.

Run ci-11
---------

``.ci/run`` in a fresh clone of commit fa80aa9 (the mended RTL, the shift
constraints that time ``scan_en`` and the gate of run gate-1), with an empty
``HOME`` and an empty build folder, passed in 854 s, beside duc4's flat
checks of run duc4-6 on the same machine. The routed DEFs of all three levels
equal those that runs signoff-11, lane-5 and duc4-6 signed off. Each level's
gate ran its four sessions and both hold tests::

  selftest flow_gate_duc_hold_func: pass, failed as expected: flow_gate: FAIL clk_core hold -86.9 ps at func FF, ...
  selftest flow_gate_lane_hold_shift: pass, failed as expected: flow_gate: FAIL clk_div4 hold -93.7 ps at shift FF, ...
  selftest flow_gate_duc4_hold_shift: pass, failed as expected: flow_gate: FAIL clk_core hold -88.2 ps at shift FF, ...
  flow_gate: PASS duc, 4 sessions
  flow_gate: PASS lane, 4 sessions
  flow_gate: PASS duc4, 4 sessions
  ci: passed in 854 s

Run ci-12
---------

``.ci/run`` in a fresh clone of commit 7af95b9, whose gate and flat checks
share one annotation check, passed in 847 s beside a rerun of duc4's ECO
stage, with every gate and hold test as in ci-11.

Run ci-13
---------

``.ci/run`` in a fresh clone of commit dab880d (port buffers beside their
pins, the lane's clock ports starting beside theirs) passed in 899 s beside
duc4's flat checks, and rebuilt the routed DEFs and ECO databases of all
three levels byte for byte.

Run ci-14
---------

``.ci/run`` in a fresh clone of commit 46412e2, whose lane brings each clock
port to 171 ps or its lowest, failed in duc4's gate after 899 s::

  flow_gate: FAIL clk_div4 setup -279.9 ps at shift SS, and signoff/pending lists no duc4:slack:setup/shift/SS item

The path runs from ``scan_en`` through a chain of twenty fan-out buffers to
lane 0's ``scan_en`` pin (run duc4-7, second build). Commit 70cd5fa feeds
the lanes' scan enables by a branch of their own.

Run ci-15
---------

``.ci/run`` in a fresh clone of commit 800c544 passed in 865 s beside duc4's
flat checks. The routed DEFs and ECO databases of all three levels equal
those that runs signoff-12, lane-6 and duc4-7 signed off::

  flow_gate: PASS duc, 4 sessions
  flow_gate: PASS lane, 4 sessions
  flow_gate: PASS duc4, 4 sessions
  ci: passed in 865 s

Run ci-17
---------

``.ci/run`` in a fresh clone of commit 80f0bc4, whose lane tree stage and
lane balance share one measure of insertion from a port, passed in 831 s.
The lane's tree stage and balance printed every figure as in the recorded
build, and the ECO databases of all three levels, the routed DEF of duc and
the lane's final DEF equal those that runs signoff-12, lane-6 and duc4-7
signed off, so the sign-off figures stand for this commit.

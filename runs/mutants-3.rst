A lost reset of the ramp positions
==================================

With the reset of ``fall_position[3]`` removed from the power ramp
(``rtl/burst_ramp.v``, the last position cleared by ``rst_sn``), every run
of the bench at commit 9e0fe62 passed: the 16 runs of ``make test`` at two
lanes and the 14 runs of ``make test4`` at four lanes, in a scratch copy of
the RTL outside the checkout with the mutant in every lane. A ramp position
is away from zero only inside a burst, so the mutant shows only when a reset
meets a stream inside a burst. The next burst of that stream then starts
its falling ramp from the kept position and ends early. No run did that.
The only GSM lane at a core reset in ``reset_core`` (lane 2 at four lanes)
held late descriptors alone, the ``lanes`` run disables its GSM lanes after
their bursts, and the bench in Verilator starts every register at zero.

New test
--------

``reset_core`` now loads the GSM tables and hop word 0 of every lane first.
The even lanes play a two-bit burst on every stream across the first core
reset and the odd lanes across the second. Each burst's falling ramp starts
114 to 154 samples after its first sample, and the reset comes 16 indices
after the last of them has started, so both ramp positions of every stream
stand well away from zero. The third reset stays on OFDM lanes alone. The
last epoch plays a three-bit burst on every stream of every lane, through
both ramps, and reads ``UNDERFLOWS`` and ``LATE_DESCRIPTORS`` of every lane.
The interface guide's ``rst_core_n`` row now states that a playing burst is
cut off and that the next one plays both ramps from their first gain.

The sign-off command draws duc4's mutants in one lane instance. Each of the
eight ramp positions was therefore made to keep its value in one named lane
alone (the clear skipped where the instance's path matched), at four lanes
in each of lanes 0 to 3 and at two lanes in lanes 0 and 1. All 48 copies
fail ``reset_core``, the one above for example::

  line 125 lane 2, duc4: BENCH FAIL East mismatch at epoch 3 n 5588
  line 125 lane 1, duc:  BENCH FAIL East mismatch at epoch 3 n 5065

Two earlier versions of the run fell short. With bursts on lane 0 alone, no
other lane played a burst across a reset, so a mutant drawn in lanes 1 to 3
of duc4 could not be seen (found by reading the case, not run). With one-bit
bursts on every lane, the reset of ``rise_position[0]`` in lane 2 of duc4
passed, because a kept position of 1 to 40 shifted a short, quiet rising
ramp by too little to change a sample. The longer bursts and the later reset
above catch both.

Lane 2's queue-head checks at four lanes still catch a lost reset of the
burst queue's ``head``, ``tail`` and ``count`` (removed in every lane): two by East
mismatch and one by a ``LATE_DESCRIPTORS`` read of 4 where 0 is expected.

Runs on the clean RTL
---------------------

==============================  =================  =================
run, wall time on this machine  before (9e0fe62)   after (3d2871a)
==============================  =================  =================
``make test``, 16 runs          pass, 9.1 s        pass, 10.4 s
``make test4``, 14 runs         pass, 9.0 s        pass, 10.0 s
``reset_core`` alone, duc       pass, 0.3 s        pass, 1.1 s
``reset_core`` alone, duc4      pass, 0.4 s        pass, 1.1 s
``reset_core``, four states     not run            pass, duc and duc4
``reset_core``, random start    not run            pass (duc4 seed 3,
                                                   duc seed 5)
==============================  =================  =================

The whole sign-off of the three levels then ran at commit 3d2871a, one
level at a time, on layouts built again this session. No input of the
layouts changed after commit 9e0fe62, and the final DEFs are byte-identical
to those of runs signoff-12, lane-6 and duc4-7:

=====  ============  ==================  ==============================================
level  verdict       mutants caught      survivors (file and line)
=====  ============  ==================  ==============================================
duc    SIGNOFF PASS  27 of 30, 18 of 20  clock_reset.v 172, out_buffer.v 107,
                                         frame_timer.v 26, lane_control.v 74,
                                         lane_input.v 170
lane   SIGNOFF PASS  28 of 30, 16 of 20  sram_sp.v 25, burst_ramp.v 162,
                                         lane_control.v 100 and 126,
                                         lane_input.v 180 and 305
duc4   SIGNOFF PASS  28 of 30, 18 of 20  lane_control.v 162, clock_reset.v 174,
                                         gmsk_synth.v 109, burst_ramp.v 131
=====  ============  ==================  ==============================================

The rates equal those of runs signoff-12, lane-6 and duc4-7, and the
figures that ``--record`` wrote to ``signoff.csv`` are unchanged. The
project's checks of each level passed after its run. The survivors were not
traced in this run. duc4's survivor in ``burst_ramp.v`` line 131 acts on
``rise_position`` during a falling step of lane 2, not on a reset.

CI from a fresh clone of commit 6991946 (3d2871a with two shorter
docstrings, same cases) with an empty HOME passed in 1,030 s, including
the bench, coverage and mutant checks of the three levels, and rebuilt the
ECO databases of duc, lane and duc4 and duc's routed DEF byte for byte.

Mutant survivors of the signed-off bench
========================================

The sign-off command's design, bench, coverage and mutant checks ran on the
bench of twelve runs, once before and once after the changes below (3 cores
each). The seed-fixed draw picked the same 50 mutants both times. Before the
changes the bench caught 26 of 30 mutants over all modules and 16 of 20 in
control logic, with eight survivors (14, 15, 24, 25, 91, 92, 102 and 106).
The RTL was left as it was.

Survivors 15, 91 and 92 were reproduced by hand in scratch copies of the RTL
outside the checkout. A new test was counted only where it failed on such a
copy and passed on the clean RTL. The other five were judged from the RTL.

New tests
---------

The regions run now ends by starving both OFDM lanes alike from one index on.
The last 40 words of each stream before the stop carry zeros. The run then
resets the fronthaul at eight East offsets within an index, restarts both
lanes at one index after each flush, and reads both ``UNDERFLOWS`` after a last flush that leaves the streams stopped. The two
counts must be equal. On the clean RTL both read 958. With survivor 91 the
mutated lane counted four more::

  BENCH FAIL read of 0026 returned 000003c2, the last read of 0016 000003be

While writing that test, a fronthaul reset that meets a starving stream
with live words before the stop was seen to play old samples on East. The
clk_fh side clears its write pointers as soon as the reset starts, and the
clk_div4 side sees the pointer fall before it sees the flush request. The
available count then wraps, is larger than the sample debt, and the stream
reads words that its region held 32 words earlier. The interface guide
requires zeros here (the stream is underflowing and the flush leaves it
playing zeros). The run ``flush_starved`` shows it and fails on the RTL::

  BENCH FAIL East mismatch at epoch 0 n 3457: got 00000000000000000000000000010001, expected zero

It is kept as a listed miss. ``make test`` runs it after the sign-off runs,
prints ``miss`` while it fails and fails itself if the run starts to pass.
It is not one of the sign-off command's runs, because a run that fails on the
clean RTL would fail the bench and mutant checks. The older reset runs zero
the words from just before each reset, which would hide the same wrap for a
stream that is not starving.

The repeated read check of the testbench (``R_REPEAT``) compared a read with
itself, because the value was stored before the check. It now compares with
the previous accepted read of the address, and the underflow run's second
``UNDERFLOWS`` reads are checked for the first time. They pass.

``make test`` also runs the workload with clk_jesd at half its rate
(``+jesd_period_ns=8.138``), which the bench now takes as a plusarg. The
East stream must not depend on the clock ratio, and the run passes.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - test, or the state that masks it
   * - 14
     - lane 0's ``rst_div2_sn`` never asserted
     - Masked by ``lane_control.lane_rst_sn``. The lane's clk_div2 path
       takes ``rst_div2_sn & lane_rst_sn``, and ``lane_rst_sn`` is 0 from
       the first clk_div4 pulse of the sequencer hold until the lane enters
       its run state. The path is therefore reset from the second clk_div4
       pulse of the sequencer hold on, and again by every lane reset before
       the lane contributes.
   * - 15
     - ``read_gray[2]`` toggles in every clk_jesd cycle without a read
     - Masked by the output buffer's margin. Bit 2 of the Gray code moves
       the decoded read pointer by at most 7 words, the writer stops below
       48 of 64 words, and the read side never uses ``read_gray``. In the
       scratch copy with a fill monitor the workload reached the fill
       below, and every East sample matched.
   * - 24
     - timer lead bound of 255 instead of 256 mixer indices
     - Not seen at a port. The bound only decides in which clk_div4 cycle
       ``frame_timer`` may advance, and the pipeline is pulled from the East
       port, so the same samples leave in the same order. It shows only in a
       ``FRAME_TIMER`` read while the combiner is stalled, and only for a
       combiner index of 1 modulo 4, and the combiner index is not given at
       any port or register.
   * - 25
     - ``lane_gate_enable`` held at 0 while idle without an enable
     - Masked by the invariant that ``lane_gate_enable`` is 0 in the idle
       state. It resets to 0, and the only way back to idle sets it to 0.
   * - 91
     - underflow counted in the first cycle of a flush
     - ``test=regions`` (two starved lanes flushed at eight phases, counts
       compared)
   * - 92
     - bit 1 of ``sequence_count`` stuck at 1, so the clk_div4 and clk_div2
       resets are released on the second clk_div4 pulse and clk_core two
       cycles after them
     - ``make check-divider`` fails on it in every scenario ("clk_div4 reset
       released off the fourth clk_div4 pulse"). At the ports it only makes
       ``fh_ready`` and the first ``jesd_valid`` after rst_core_n come a few
       nanoseconds sooner, and the interface guide gives no time for either,
       so no bench run can catch it.
   * - 102
     - a disable written during the lane reset is noticed in the first run
       cycle
     - Not tested, a weakness. ``window_end`` takes the same index unless
       ``LANE_SWITCH`` has passed and ``frame_timer`` advances in exactly
       that cycle, which gives a one-index window instead of an empty one.
       Reaching it needs a ring write that lands inside a 16-cycle lane
       reset, which only a held enable makes possible.
   * - 106
     - the descriptor move may start during a flush or lane reset
     - Masked by the move state register, which a pointer clear holds idle,
       and by ``queue_write``, which a pointer clear gates. The extra start
       is only a read of the input buffer whose data nothing takes.

Fill of the East buffer, workload, words of 64:

==============  ============  ===========
clk_jesd (ns)   clean RTL     mutant 15
==============  ============  ===========
4.069           49            53
8.138           50            54
16.0            50            57
==============  ============  ===========

Results
-------

Both runs passed the design, bench, coverage and mutant checks. The run
after the changes reported survivor 91 as caught by ``test=regions``, and
the other seven survivors as before::

  PASS  mutants      2 of 2 items passed, 883 s

==========  ===========  ==============
run         all modules  control logic
==========  ===========  ==============
before      26 of 30     16 of 20
after       26 of 30     17 of 20
==========  ===========  ==============

The bars are 26 of 30 and 14 of 20.

Unchecked
---------

The workload with clk_jesd at 2.5 ns fails on the clean RTL and on mutant 15
alike, with a zero where a GSM burst sample is due::

  BENCH FAIL East mismatch at epoch 0 n 53809: got 00000000000000000000000000000000, expected crc feeb, got crc 6a0a

The case's ring writes and descriptors are planned for the nominal index
rate, and the cause was not traced. Survivor 102 has no test, and survivor 92 is caught only by
the project's own divider check, which the sign-off command does not count.
The stale samples of ``flush_starved`` remain in the RTL.

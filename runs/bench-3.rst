East timing and mutant survivors of the duc4 testbench
======================================================

The testbench now measures at duc4's ports the claim of the interface guide
that the East stream of ``duc4`` has the start and latency of ``duc``
(Interface guide, Four-lane block). Of the eight duc4 survivors of run
bench-2, three are now caught by new tests, and five are judged from the RTL
to change no port. The RTL is that of the freeze at commit 6567dbd and was
not changed.

East timing
-----------

The specification states no latency figure, only that the sums, the release
cycle, the index window, ``hand_next_index`` and the latency to the East port
are the same as at two lanes (Apurimac-DUC specification, Combiner and
handoff). The ports can show the latency only at a start: while the port is
slower than the pipeline the buffers stand near full and every clk_jesd cycle
carries a sample. The bench therefore counts, after every release of a reset
behind the East port, the clk_jesd edge at which the first sample leaves and
the samples lost at a flush. It can also change the clk_jesd period during a
run and count the cycles without a sample while a window of East indices
leaves.

The new timing phase runs lanes 0 and 1 on OFDM traffic from a core reset at
42,000 ns, so that every clock meets the reset at the same phase in every
run, and draws its traffic from a seed of its own. After 40 input indices
clk_jesd goes to 0.913 ns, faster than the pipeline, so that each sample
leaves as soon as it has crossed. Three East flushes follow, at 300, 520 and
770 ps after a clk_jesd edge, with a window of 1,024 samples before and after
them. ``duc`` runs the phase as ``east_latency``, a run of
``tests/run_bench.sh`` beyond the sign-off bench, and ``duc4`` runs it at the
end of ``reset_jesd`` with lanes 2 and 3 disabled. The case generator writes
the figures of ``duc`` into both cases, and the bench fails on any other
figure:

==============================================  =============  =============
figure                                          ``duc``        ``duc4``
==============================================  =============  =============
first sample after the core reset, at 4.069 ns  edge 32        edge 32
first flush, at 0.913 ns: first sample, lost    edge 207, 7    edge 207, 7
second flush                                    edge 201, 3    edge 201, 3
third flush                                     edge 207, 7    edge 207, 7
cycles without a sample, window 1               2,299          2,299
cycles without a sample, window 2               2,299          2,299
==============================================  =============  =============

Each window of 1,024 samples takes 3,323 cycles, so the pipeline delivers
one sample every 2.96 ns at most. In copies of the RTL outside the checkout
the carry stage was made to hold one more cycle:

========================================  =======================================
copy                                      runs that fail
========================================  =======================================
carry stage two registers deep            10 of 12, at East (``reset_jesd`` at
                                          n 2269), before the timing phase
carry stage two registers deep, with      ``reset_jesd`` alone, on the timing
``release_ok`` registered once more and   check
a hold of three cycles after a release
above two lanes
========================================  =======================================

In the second copy every sum is right, and only the timing check sees the
extra cycle::

  BENCH FAIL East started at edge 37 after the release with 0 samples lost, expected edge 32 and 0 lost

Survivors
---------

The mutant numbers and changes are those of the sign-off command's draw,
which is the same as in run bench-2. The sign-off command's mutated design
was built outside the checkout with the new bench, and each new test was seen
to fail with its mutant selected and to pass with none.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - test or reason
   * - 2
     - A Gray-to-binary bit of the read side's copy of the output buffer's
       write pointer.
     - ``reset_jesd``. With clk_jesd at 0.913 ns the buffers run empty, and
       East mismatches at n 2184 of the timing phase.
   * - 9
     - Lane 0's ``item_stream`` bit 1 flips while ``item_valid`` is low.
     - Equivalent. The stream number is read only with ``item_valid`` or a
       valid bit that follows it, and the next take sets it to 0.
   * - 16
     - The lane gates are not forced open during the core reset sequence.
     - Masked. Every register of a lane's gated domains is reset by
       ``path_div4_sn`` or ``path_div2_sn``, which the lane reset at each
       enable holds low for 16 clk_div4 cycles with the gates open, and a
       disabled lane is outside every window.
   * - 22
     - Lane 0's clk_div2 gate clocked on the other phase.
     - ``reset_jesd``. The first flush of the timing phase restarts at edge
       206 instead of 207.
   * - 90
     - Lane 3's synthesizer may start a burst while the stream is busy.
     - Equivalent. A busy stream's queue head is its own burst's descriptor,
       which is popped at the burst's last sample, so a head that is due
       never meets a busy stream. A descriptor due inside a burst waits
       behind it and is dropped as late at the end.
   * - 103
     - Lane 2's rising-ramp position takes a stuck bit during the falling
       ramp.
     - Masked. During the falling ramp the position only moves the prefetch
       of rising-ramp words, each of which carries its own tag, and the
       burst's last sample clears it.
   * - 106
     - Lane 2's queue head is not reset.
     - ``reset_core``. Late descriptors move lane 2's heads by three before
       a core reset. After it, a descriptor that waits past the end of the
       run reads an entry that was never written, and ``LATE_DESCRIPTORS``
       reads 1 instead of 0.
   * - 108
     - The second stage of the core reset synchronizer is not reset.
     - Masked. The internal core reset starts one clk_core edge after the
       pin falls. ``fh_ready`` and ``jesd_valid`` fall with the pin itself,
       every sample and word in the block is lost, and no ring frame may be
       in flight.

In ``reset_core`` lane 2 is a GSM lane in the first and the last phase, and
the first two words of each ramp table are written first, because an idle GSM
stream still scales its zero samples by them and a four-state simulator would
otherwise see an unknown product.

Results
-------

Both levels ran ``signoff run ... --only design,bench,coverage,mutants -j 4``
on the cases as committed, in ``build/signoff/bench3-final`` (duc4) and
``build/signoff/bench3-lane`` (the lane, tested through duc4)::

  PASS  design       14 of 14 items passed, 32 s                 (duc4)
  PASS  bench        18 of 18 items passed, 110 s                (duc4)
  PASS  coverage     3 of 3 items passed, 122 s                  (duc4)
  PASS  mutants      2 of 2 items passed, 951 s                  (duc4)
  PASS  design       14 of 14 items passed, 39 s                 (lane)
  PASS  bench        18 of 18 items passed, 116 s                (lane)
  PASS  coverage     3 of 3 items passed, 124 s                  (lane)
  PASS  mutants      2 of 2 items passed, 586 s                  (lane)

=====  ========  ===========  ===========  ==========  ============  ============
level  run       lines        branches     bench (s)   mutants, all  mutants,
                                                                     control
=====  ========  ===========  ===========  ==========  ============  ============
duc4   bench-2   98.96%       98.21%       18.6        26 of 30      16 of 20
duc4   bench-3   98.96%       98.21%       16.7        28 of 30      17 of 20
lane   bench-2   98.54%       97.21%       18.9        28 of 30      16 of 20
lane   bench-3   98.54%       97.20%       17.9        28 of 30      16 of 20
=====  ========  ===========  ===========  ==========  ============  ============

The bench times are the CPU seconds of the twelve runs as the sign-off
command counts them. ``reset_jesd`` now takes 1.19 s at duc4 (0.76 s
before), and the other runs moved with the machine's load. The lane's
survivors are those of run bench-2 (11, 15, 93, 97, 102 and 109), because
the new tests do not reach them. At duc4, mutants 2 and 22 were caught in
``reset_jesd`` and mutant 106 in ``reset_core``. The bench check's clock item
for clk_jesd reports both periods that the runs applied, 0.913 and 4.069 ns,
and passes.

``make test`` and ``make test4`` pass. The cases of ``duc`` came out of the
generator byte for byte as before, and ``duc`` gains only the run
``east_latency``, 0.5 s.

The gate-level check (``--only gatesim -j 4``, in
``build/signoff/bench3-gates``) passed at duc4 on the synthesized and the
final netlist then in the build folder, each run from three random starts
and from all ones, and every ``reset_jesd`` run gave the timing figures
above::

  PASS  gatesim      24 of 24 items passed, 331 s

Not run
-------

The sign-off command's whole run, the lane's gate-level check and duc's
function checks were not run for this record. In the simulator's four-state
mode from unknown state, ``reset_fh``, ``lanes`` and ``drops`` fail at both
lane counts with ``jesd_data unknown``, as they do with the bench and cases
of run bench-2. The cause was not followed further. From two-state random
starts (seeds 1 and 2) these three runs pass at duc4, as do ``reset_core``
and ``reset_jesd``.

Four-state unknowns on East
===========================

In the simulator's four-state mode from unknown state, ``reset_fh``,
``lanes`` and ``drops`` failed at both lane counts with ``jesd_data
unknown`` (run bench-3). Each unknown was traced back with probes on every
stage of the lanes, the combiner and ``halfband3``, in a copy of the
testbench outside the checkout. There are two causes. ``reset_fh`` enabled
its GSM lanes with ramp tables that the ring had never written, and the
stimulus now writes them first. In all three runs an idle GSM stream also
took its power and its ramp select from the burst queue's read data before
any read had loaded them. Commit 15a4978 changes the GMSK synthesizer so
that an idle stream no longer passes them on, and every bench run now passes
in four-state mode at both lane counts. ``make test-fourstate`` repeats
these runs.

Ramp tables never written
-------------------------

``reset_fh`` runs lane 1 (lanes 1 and 3 at duc4) as a GSM lane that plays
no burst, and it loaded no table. An idle stream's zero samples still pass
through the power ramp, at the gain of ``RISE[0]`` (or ``FALL[0]`` before
the fix below), which the lane prefetches from its first index on. The probe lines are in ps, and
``timer`` is ``frame_timer``::

  PROBE [7862000] lane 1 gain_delay[2] X xxxx (rise_word[0..7] xxxxxxxx xxxxxxxx
  xxxxxxxx xxxxxxxx xxxxxxxx xxxxxxxx xxxxxxxx xxxxxxxx) gsm 1 timer 253

The interface guide now states the rule (Apurimac-DUC interface, East
port). A GSM lane's samples, and East from the first index of its window
on, are not specified until both ramp tables hold their first word. ``reset_fh`` now writes the
first two words of each ramp table before it enables any lane, as
``reset_core`` has done at four lanes since commit e42eb53, and the rule
that commit relied on is now the guide's. Without those writes, the
four-lane ``reset_core`` again stops with ``jesd_data unknown at n 2199``.
With them, the gain of ``reset_fh`` is defined except for the select below.

Burst queue read data
---------------------

In each of the three runs the first unknown is taken at a GSM lane's first
item, for stream 0 of a lane whose burst queue has never been read:

=============  ====  ====================  ====================
run            lane  duc, ns (``timer``)   duc4, ns (``timer``)
=============  ====  ====================  ====================
``reset_fh``   1     7,847 (253)           8,825 (283)
``lanes``      0     239,683 (7375)        242,907 (7474)
``drops``      1     208,722 (6484)        213,833 (6641)
=============  ====  ====================  ====================

In every case the stream is stream 0, ``has_head`` is 0 and no read of the
lane's queue has come before. From ``lanes`` at two lanes::

  PROBE [239680000] lane 0 first GSM fetch: stream 0, queue reads so far 1, read_valid 0,
  queue rd_out[191:160] xxxxxxxx, timer 7375
  PROBE [239683000] lane 0 state_power X: stream 0 has_head 0 queue_read_data[191:176] 8000
  active 0 gsm 1 timer 7375
  PROBE [239695000] lane 0 ramped_power X, stream 0 ramped_i xxxx gsm 1 timer 7375
  PROBE [239725000] lane 0 mixed X: stream 0 i xxxxx q xxxxx gsm 1 timer 7376
  PROBE [239812000] combiner sum X, index 29500 timer 7378
  [240219000] jesd_data unknown at n 58999

In ``lanes`` lane 0 ran OFDM until it was moved to GSM, and stream 0 has no
descriptor at its first GSM index. The read of stream 1's head in the next
cycle (``queue reads so far 1``, and the 8000 of the second line) comes too
late for stream 0's item.

The burst queue's memory is enabled only for a stream that has a head
(``rtl/burst_queue.v`` lines 22 and 43), and its read data hold the last
read, so they are unknown until the lane's first descriptor is read.
``gmsk_synth`` takes those data into ``state_power`` and ``state_bit_count``
at every item, with or without a head (``rtl/gmsk_synth.v`` lines 99 and
101). ``burst_ramp`` then scaled the idle stream's zero sample by that power
(``rtl/burst_ramp.v`` lines 146, 192 and 207), and by a ramp gain whose
select ``step_falling`` followed the unknown bit count (``rtl/gmsk_synth.v``
line 118, ``rtl/burst_ramp.v`` line 111). That select was why the gain read
``X000`` once the ramp words are written: ``RISE[0]`` is 0x0000 and
``FALL[0]`` is 0x8000.

The data path read a register that no reset or write has set. With any
value it scales a zero sample to zero, so East is right from every two-state
start, but the four-state run stops. With the queue memory's read data set
to zero at the start (in the copy of the testbench), every run passes in
four-state mode at both lane counts, so this was the only cause left.

Fix in the synthesizer
----------------------

Commit 15a4978 gates both fields of the step with the stream's own state
(``rtl/gmsk_synth.v``)::

  assign step_falling = sample_active && falling;
  assign step_power = sample_active ? state_power : 16'd0;

An idle stream now takes the rising gain, which is ``RISE[0]`` outside a
burst, and a power of zero. Its sample is zero, and no gain or power changes
a zero sample, so no East word changes. An active stream's step is the same
as before, and the ramp positions and ``step_last`` move only with
``step_valid``, which is ``sample_active``. The synthesizer still loads the
descriptor fields from the queue's read data at every item. The RTL freeze
asks for a reason for each later change, and the failing four-state runs of
this record are that reason.

The rule of the interface guide stays as written, because nothing changes at
the ports. With the fix an idle stream reads only the rising table, so the
rule now asks for one word, the falling table's first, that the RTL no longer
needs. A ``reset_fh`` case that writes the rising words alone passes in
four-state mode at both lane counts.

Results
-------

Four-state runs from unknown state, seed 1. Each cell gives ``duc`` /
``duc4``, and a number is the East index of the first unknown word
(``jesd_data unknown at n``):

==============  ===================  ===================  ===================
run             bench-3 cases,       new cases,           new cases,
                RTL of the freeze    RTL of the freeze    commit 15a4978
==============  ===================  ===================  ===================
``reset_fh``    2023 / 2263          2183 / 2415          pass / pass
``lanes``       58999 / 59791        58999 / 59791        pass / pass
``drops``       51871 / 53127        51871 / 53127        pass / pass
other nine      pass / pass          pass / pass          pass / pass
==============  ===================  ===================  ===================

``east_latency`` and ``workload`` with clk_jesd at 8.138 ns, which only
``duc`` runs, pass in every column. The RTL of the freeze is that of commit
c172ada, which equals the derivative's freeze, run from a copy under the
build folder. ``reset_fh`` without its ramp words still stops at n 2023 /
2263 on the fixed RTL, because its unknown ramp gain reaches East first. From two-state random starts (seeds 1 and 2) every run passes at
both lane counts. ``make test``, ``make test4`` and ``make lanes`` pass in
Verilator. The lane-count testbench also passes in four-state mode, but it
does not test East for unknown words.

Four-state target
-----------------

``make test-fourstate`` runs ``tests/run_fourstate.sh`` on ``duc`` (the
twelve runs of the sign-off bench, ``east_latency`` and ``workload`` with
clk_jesd at 8.138 ns) and on ``duc4`` (the twelve), four at a time, in four
states from X. A run passes only when the simulator exits with 0 and the
testbench's last verdict is ``BENCH PASS``. An unknown East word (on
``jesd_data`` while ``jesd_valid`` is high, or on ``jesd_valid`` after the
first sample), a missing verdict, a crash or a run longer than
``BENCH_TIMEOUT_S`` (900 s) fails it. Both lane counts take about 20 s.
With ``--random-start SEED`` the script runs the same cases in two states
from a random start.

The last two steps of the target are its selftest. The case generator's
``--without-ramp-start`` writes ``reset_fh`` without its first ramp words,
which gives the stimulus from before commit 8481293 byte for byte, and each
step passes only when that run stops on an unknown East word::

  fourstate: reset_fh              0.4 s  FAIL  jesd_data unknown at n 2023
  fourstate: 0 of 1 run(s) passed in 0.5 s
  fourstate: selftest pass, reset_fh without its ramp words failed on an unknown East word

The script was also seen to fail on the RTL of the freeze (``lanes``,
``drops`` and ``reset_fh`` at both lane counts), with the simulator missing
(every run, and the selftest, without a verdict) and with a time limit of
1 s. Every committed case still comes out of the generator byte for byte.

Function checks and mutants
---------------------------

The sign-off command's function checks ran on each level, with ``--only
design,bench,coverage -j 4`` and then ``--only mutants -j 4`` on duc4 and
the lane, one run at a time::

  PASS  design       14 of 14 items passed, 68 s                 (duc)
  PASS  bench        18 of 18 items passed, 116 s                (duc)
  PASS  coverage     3 of 3 items passed, 119 s                  (duc)
  PASS  design       14 of 14 items passed, 40 s                 (lane)
  PASS  bench        18 of 18 items passed, 111 s                (lane)
  PASS  coverage     3 of 3 items passed, 116 s                  (lane)
  PASS  design       14 of 14 items passed, 49 s                 (duc4)
  PASS  bench        18 of 18 items passed, 112 s                (duc4)
  PASS  coverage     3 of 3 items passed, 119 s                  (duc4)
  PASS  mutants      2 of 2 items passed, 1069 s                 (duc4)
  PASS  mutants      2 of 2 items passed, 588 s                  (lane)

=====  ========  ===========  ===========  ==========  ============  ============
level  run       lines        branches     bench (s)   mutants, all  mutants,
                                                                     control
=====  ========  ===========  ===========  ==========  ============  ============
duc    bench-4   98.80%       97.14%       13.1        not run       not run
duc4   bench-3   98.96%       98.21%       16.7        28 of 30      17 of 20
duc4   bench-4   98.96%       98.22%       23.1        28 of 30      17 of 20
lane   bench-3   98.54%       97.20%       17.9        28 of 30      16 of 20
lane   bench-4   98.54%       97.22%       22.7        28 of 30      16 of 20
=====  ========  ===========  ===========  ==========  ============  ============

The new line and both arms of the new select are covered, and ``duc``'s
coverage rounds to the figures of its release (98.8% and 97.1%). The bench
times are the CPU seconds of the twelve runs as the sign-off command counts
them, on a machine with other layout runs beside them. The mutant draw is that of run bench-3, with the
lines of ``gmsk_synth`` below the change three further down. Every mutant
ended as in run bench-3, each caught one by the same run, so neither the new
``reset_fh`` nor the fix moved a verdict. The survivors are still 9 and 16
(all) and 90, 103 and 108 (control) at duc4, and 11 and 15 (all) and 93, 97,
102 and 109 (control) at the lane, with the reasons of run bench-3.

Not run
-------

The sign-off command's mutants of ``duc``, the gate-level check and a whole
sign-off run of any level were not run for this record. No level was
synthesized, laid out or proved equivalent from the changed RTL. The layouts
of runs signoff-8, lane-3 and duc4-3 were built from the RTL before commit
15a4978, which reaches every lane of ``duc`` and ``duc4``, so each level
needs a new layout and sign-off run before it is released with the fix.

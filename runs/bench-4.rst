Four-state unknowns on East
===========================

In the simulator's four-state mode from unknown state, ``reset_fh``,
``lanes`` and ``drops`` failed at both lane counts with ``jesd_data
unknown`` (run bench-3). Each unknown was traced back with probes on every
stage of the lanes, the combiner and ``halfband3``, in a copy of the
testbench outside the checkout. There are two causes. ``reset_fh`` enabled
its GSM lanes with ramp tables that the ring had never written, and the
stimulus now writes them first. In all three runs an idle GSM stream also reads the
burst queue's read data before any read has loaded it. That second cause is
in the RTL, which was not changed, so the three runs still fail in four-state
mode.

Ramp tables never written
-------------------------

``reset_fh`` runs lane 1 (lanes 1 and 3 at duc4) as a GSM lane that plays
no burst, and it loaded no table. An idle stream's zero samples still pass
through the power ramp, at the gain of ``RISE[0]`` or ``FALL[0]``, which
the lane prefetches from its first index on. The probe lines are in ps, and
``timer`` is ``frame_timer``::

  PROBE [7862000] lane 1 gain_delay[2] X xxxx (rise_word[0..7] xxxxxxxx xxxxxxxx
  xxxxxxxx xxxxxxxx xxxxxxxx xxxxxxxx xxxxxxxx xxxxxxxx) gsm 1 timer 253

The interface guide now states the rule (Apurimac-DUC interface, East
port). A GSM lane's
samples, and East from the first index of its window on, are not specified
until both ramp tables hold their first word. ``reset_fh`` now writes the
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
101). ``burst_ramp`` then scales the idle stream's zero sample by that power
(``rtl/burst_ramp.v`` lines 146, 192 and 207), and by a ramp gain whose
select ``step_falling`` follows the unknown bit count (``rtl/gmsk_synth.v``
line 118, ``rtl/burst_ramp.v`` line 111). That select is why the gain reads
``X000`` once the ramp words are written: ``RISE[0]`` is 0x0000 and
``FALL[0]`` is 0x8000.

The data path reads a register that no reset or write has set. With any
value it scales a zero sample to zero, so East is right from every two-state
start, but the four-state run stops. With the queue memory's read data set
to zero at the start (in the copy of the testbench), every run passes in
four-state mode at both lane counts, so this is the only cause left. Curing
it means a change to the frozen RTL, and ``duc`` would then have to be
signed off again, so it is left open.

Results
-------

Four-state runs from unknown state, seed 1, before and after the new cases:

==============  ===================  ===================  ===================  ===================
run             duc before           duc after            duc4 before          duc4 after
==============  ===================  ===================  ===================  ===================
``reset_fh``    unknown at n 2023,   unknown at n 2183,   unknown at n 2263,   unknown at n 2415,
                ramp and queue       queue                ramp and queue       queue
``lanes``       unknown at n 58999   unknown at n 58999   unknown at n 59791   unknown at n 59791
``drops``       unknown at n 51871   unknown at n 51871   unknown at n 53127   unknown at n 53127
other nine      pass                 pass                 pass                 pass
==============  ===================  ===================  ===================  ===================

``east_latency`` and ``workload`` with clk_jesd at 8.138 ns, which only
``duc`` runs, pass before and after. From two-state random starts (seeds 1
and 2) every run passes at both lane counts. ``make test``, ``make test4``
and the lane-count runs pass in Verilator.

Only the ``reset_fh`` cases changed. Its four ring writes move the run 640 ns
later and keep every check. Every file that the case generator writes now
starts with a comment line that names it, which ``$readmemh`` skips, and the
other cases are otherwise the same byte for byte. The sign-off command's
``--only design,bench -j 4`` passed on ``duc4``, on ``duc`` and on the lane,
which is tested through ``duc4``::

  PASS  design       14 of 14 items passed, 38 s                 (duc4)
  PASS  bench        18 of 18 items passed, 67 s                 (duc4)
  PASS  design       14 of 14 items passed, 60 s                 (duc)
  PASS  bench        18 of 18 items passed, 87 s                 (duc)
  PASS  design       14 of 14 items passed, 37 s                 (lane)
  PASS  bench        18 of 18 items passed, 68 s                 (lane)

The mutants that ``reset_fh`` caught in the last mutant runs (``ctrl_gsm``
and ``mode_gsm`` held at 0, ``sum_valid`` of the synthesizer inverted, and
``ramped_valid`` held at 0) were made by hand in copies of the RTL outside
the checkout, in every lane rather than in the one lane drawn. The new
``reset_fh`` failed on each, on the first two at both lane counts and on the
other two at four lanes, where they were drawn. The sign-off command's
mutants, coverage and gate-level checks were not run for this record.

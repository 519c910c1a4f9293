Restart skew and lost drop counts
=================================

Two faults of the release 1.1 RTL break rules of the interface guide. Each
now has testbench tries that fail on the RTL before its mend (commit ce53c48)
and pass after it (commit d5bcd4d), at two and at four lanes.

Restart at an index that has passed
-----------------------------------

Rule (Apurimac-DUC interface, Lane control, Restart after a fronthaul flush):
the first ``LANE_SWITCH`` write after a lane's flush restarts all four
streams with ``q = 0`` at the written index, or at once if it has passed.

The lane control issues the four stream items of one index in four
consecutive clk_div4 cycles, stream 0 first, and the ``LANE_SWITCH`` write
can land between them. The lane input armed the restart on the write and
played the next item whose index had reached the written one. When that
index had passed, the streams whose items of the current index were still to
come restarted at it, and the others at the next index, so the antennas of
the carrier stayed one sample apart until the next restart. A flush request
met the items the same way: stream 0 played its sample of an index and
streams 1 to 3 played zeros.

Both now begin only at a stream-0 item (the flush also with no item in
hand), so a restart at a passed index starts every stream at the first
index that begins after the write, and a flush stops them at one index. The
flush's acknowledge can come up to three clk_div4 cycles later; the write
pointers still clear only after it has crossed. Every other register effect
that acts between the items of one index was checked by reading the RTL:
the flush's end (nothing plays until the restart write), the lane reset and
run states (items are issued only while running), the disable and the window
end (they act when an index is taken, and all four items of a taken index are
issued), ``LANE_SWITCH`` without a flush, the mode and stream frequencies
(changed only at enable), debts and read pointers (each stream's own item),
the write pointers' crossing (each region decides its own underflow) and
``item_index`` (held for seven cycles). None splits an index.

The tries (``restart_tries``, in the ``reset_fh`` run after a core reset and
in the stand-alone run ``restart_passed``) run lane 0 alone at quarter-turn
frequencies, so that a restart at another index only delays East. Sixteen
tries step the ring frames by 1.97 ns through the 32.55 ns index period, with
``rst_fh_n`` low for 6 to 56 ns and ``LANE_SWITCH`` written as the last
``FRAME_TIMER`` read less 0 to 40. The bench lines East up on the first
sample after the zeros and fails unless the shift is a whole index and the
restart index lies between the ``FRAME_TIMER`` reads around the write. Before
the mend 4 of the 16 tries restart the streams apart::

  reset_fh           FAIL   BENCH FAIL East mismatch at epoch 1 n 6641: got ffff0000000000000000000000000000, expected crc aa51, got crc 0000
  restart_passed     FAIL   BENCH FAIL East mismatch at epoch 0 n 9403: got 00000000000200000000000000000000, expected crc e639, got crc cab9

A drop just before the fronthaul reset
--------------------------------------

Rule (Apurimac-DUC interface, Dropped words; Resets; Requests that meet): a
word that is taken but cannot be used is dropped and counted once, counters
keep their values through ``rst_fh_n``, and no event is lost.

The deframer cleared its 4-bit Gray drop counts with the clk_fh reset, and
the register access added a step only while a synchronized ``drop_counting``
flag was high, with the count one cycle behind the flag. A drop made just
before the reset crossed together with the flag's fall and was discarded,
and a count that lasted one clk_fh cycle (clk_fh is faster than clk_div4)
could be missed. The counts now clear on ``rst_core_n`` alone, through a
reset synchronizer of their own on clk_fh (``u_sync_fh_core``), and clk_div4
adds the difference of successive synchronized counts in every cycle. The
flag, its synchronizer and their crossing entry are gone. A word in the port
register when the reset falls is still decoded at the next edge and, where
the drop table drops it, counted.

The tries (``drop_tries``, in the ``drops`` run after a core reset and in the
stand-alone run ``drops_reset_fh``) send one sample word for disabled lane 0
or one kind-3 word, then drop ``rst_fh_n`` 0 to 8 ns after its transfer in
0.5 ns steps, low for 6, 11 or 16 ns, 102 tries in all, and read
``DROPPED_WORDS`` and ``FH_ABSENT_DROPS`` 300 ns after each release. Before
the mend 62 of the 102 tries miss the count, every one with the fall up to
5.0 ns after the transfer::

  drops              FAIL   BENCH FAIL read of 0017 returned 00000001, expected 00000002
  drops_reset_fh     FAIL   BENCH FAIL read of 0017 returned 00000000, expected 00000001

Results
-------

==================================  ==========  ==========
run, RTL                            duc         duc4
==================================  ==========  ==========
``reset_fh``, before                FAIL        FAIL
``drops``, before                   FAIL        FAIL
``restart_passed``, before          FAIL        FAIL
``drops_reset_fh``, before          FAIL        FAIL
every run, after                    17 pass     14 pass
==================================  ==========  ==========

The sign-off command takes at most twelve bench runs, so the tries were
folded into ``drops`` and ``reset_fh``, which grow from 0.8 to 1.1 s and from
0.3 to 0.5 s of Verilator time; the stand-alone runs stay in ``make test``.
The four-state runs, the lane-count runs at four and five lanes and the
X-propagation check pass on the mended RTL, and lint is clean at all three
tops. The mutant check of run signoff-11 drew its sample from the mended RTL
and caught 27 of 30 and 18 of 20 control mutants, none surviving in the
mended lines.

Unchecked
---------

The flush-start half of the mend has no try of its own: the restart tries
flush a running lane but do not compare the samples of the index at which the
flush begins. The restart tries offer the new words as soon as ``fh_ready``
rises, up to about 28 words a stream ahead of their index, which the
interface guide's send window of 24 words does not allow; the regions hold
them, and the run passes.

Apurimac-DUC interface
======================

The block ``duc`` takes carrier samples and GSM burst descriptors on its West
fronthaul port, is configured and loaded through the register ring on its
South edge, and delivers one 245.76 MS/s sample per antenna per clk_jesd cycle
on its East port. The four port clocks are asynchronous to one another. The
block makes clk_div2 and clk_div4 from clk_core itself, so no divided clock
appears at a pin. The four-lane block ``duc4`` is ``duc`` at four lanes, and
what it changes at the pins and registers is given under Four-lane block.

Every signal port is registered at the block edge. Each input goes straight
into a flop and each output comes straight from a flop, so no combinational
path crosses the block.

The signal processing that turns the inputs into East samples is given in the
Apurimac-DUC specification (sections GMSK synthesis, Power ramp, Halfband
interpolators and NCO mixer). This guide gives what you can observe at the
pins and registers.

Ports
-----

==================  ===  =====  ============  =====  ============================
port                dir  width  clock         side   function
==================  ===  =====  ============  =====  ============================
``clk_core``        in   1                    south  core clock from the chip PLL
``clk_fh``          in   1                    west   fronthaul clock
``clk_jesd``        in   1                    east   East clock
``clk_ring``        in   1                    south  register ring clock
``rst_core_n``      in   1      asynchronous  south  core reset, active low
``rst_fh_n``        in   1      asynchronous  west   fronthaul reset, active low
``rst_jesd_n``      in   1      asynchronous  east   East reset, active low
``rst_ring_n``      in   1      asynchronous  south  ring reset, active low
``fh_data``         in   128    ``clk_fh``    west   fronthaul word
``fh_tag``          in   8      ``clk_fh``    west   word kind, lane and stream
``fh_valid``        in   1      ``clk_fh``    west   word offered
``fh_ready``        out  1      ``clk_fh``    west   word can be taken
``jesd_data``       out  128    ``clk_jesd``  east   one sample of every antenna
``jesd_valid``      out  1      ``clk_jesd``  east   ``jesd_data`` holds a sample
``ring_in_data``    in   8      ``clk_ring``  south  ring byte in
``ring_in_frame``   in   1      ``clk_ring``  south  ring frame bit in
``ring_out_data``   out  8      ``clk_ring``  south  ring byte out
``ring_out_frame``  out  1      ``clk_ring``  south  ring frame bit out
``scan_mode``       in   1      static        south  scan mode
``scan_en``         in   1      static        south  scan shift enable
``scan_in``         in   16     chain clocks  south  scan chain inputs
``scan_out``        out  16     chain clocks  south  scan chain outputs
==================  ===  =====  ============  =====  ============================

Every reset is asserted asynchronously and released inside the block through a
two-stage synchronizer on its own clock, so you can drive it from any source.
Its minimum length and its effect are given under Resets.

Clocks
------

==============  =============  ===========
clock           frequency      period (ps)
==============  =============  ===========
``clk_core``    1,350 MHz      740.7
``clk_fh``      390.625 MHz    2,560.0
``clk_jesd``    245.76 MHz     4,069.0
``clk_ring``    100 MHz        10,000.0
==============  =============  ===========

In scan shift every port clock runs at 200 MHz.

Timing budgets
--------------

The budgets are the maximum external delays at the block's pins. They count
from the clock's mean arrival at the block's registers, not from the edge at
its clock pin, so the block's clock insertion (given in the integration notes)
lies outside them. The minimum input and output delay of every port is 0 ns.

==========  =====================================  ============  ===========  ============
interface   ports                                  clock         input delay  output delay
==========  =====================================  ============  ===========  ============
West        ``fh_data``, ``fh_tag``,               ``clk_fh``    0.9 ns       0.9 ns
            ``fh_valid``, ``fh_ready``
East        ``jesd_data``, ``jesd_valid``          ``clk_jesd``               1.8 ns
South       ``ring_in_data``, ``ring_in_frame``,   ``clk_ring``  5.0 ns       4.5 ns
            ``ring_out_data``, ``ring_out_frame``
scan shift  every signal port                      chain clock   1.0 ns       1.0 ns
==========  =====================================  ============  ===========  ============

Fronthaul port
--------------

A word is transferred at a rising clk_fh edge at which ``fh_valid`` and
``fh_ready`` are both high. The port places no other rule on ``fh_valid``. A
word offered while ``fh_ready`` is low is not taken, and you can keep it,
change it or withdraw it. ``fh_data`` and ``fh_tag`` are only looked at in a
transfer cycle.

========  ========  =========================================================
tag bits  field     meaning
========  ========  =========================================================
7:6       kind      0 samples, 1 descriptor low half, 2 descriptor high half,
                    3 reserved
5:3       lane      0 to 7, lanes at or above ``NUM_LANES`` are absent
2         reserved  send 0, ignored
1:0       stream    antenna of the carrier-antenna stream
========  ========  =========================================================

A sample word holds four consecutive samples of one stream. Sample ``s``
(0 to 3) is in bits ``32s+31:32s``, with 16-bit I in the upper half and 16-bit
Q in the lower half, both two's complement. Sample 0 plays first.

A burst descriptor is 256 bits, sent as a low half (bits 127:0) with kind 1
and a high half (bits 255:128) with kind 2.

=========  ===============  =================================================
bits       field            meaning
=========  ===============  =================================================
159:0      ``bits``         burst bits, bit 0 first on air
167:160    ``bit_count``    number of burst bits, 1 to 160
173:168    ``hop``          index into the stream's 64 hop words
175:174    reserved         0
191:176    ``power``        unsigned gain, 0x8000 is 1.0
223:192    ``start``        input index ``k`` of the burst's first sample
239:224    ``start_phase``  symbol phase at the first sample, below 36864
255:240    reserved         0
=========  ===============  =================================================

Each lane has four input regions of 32 words, one per stream. An OFDM lane's
regions hold sample words and a GSM lane's regions hold descriptor halves. A
GSM lane moves each complete descriptor into its stream's burst queue, which
holds 16 descriptors.

Flow control
~~~~~~~~~~~~

``fh_ready`` is one bit for all streams. It is low while a reset behind the
port is asserted or its flush runs, and while any enabled stream's region has
fewer than four free words. A stream counts as enabled from the end of its
lane reset until its lane's data path stops at the disable index. Free words
are counted from the read pointer as last seen across the clock crossing, so
the count can lag by a few clk_fh cycles but is never too high.

Because one region stops the port for every stream, each OFDM word must be
sent in a window of 96 indices (24 words) before the index at which it is due.
Word ``w`` of a stream is due at index ``S + 4w``, where ``S`` is the index at
which the stream started or last restarted (see Lane control). Send it after
``frame_timer`` has reached ``S + 4w - 96`` and before it reaches ``S + 4w``.
A word sent later makes the stream underflow. Within the window the order of
words and streams is free, at any number of lanes. The window keeps every
region at 26 words or fewer as the port counts them, and the port stops at 29
(Apurimac-DUC specification, Fronthaul input).

Send the descriptors of a GSM stream in start order, each at least 64 input
indices before its start, and keep no more than 16 of one stream waiting to
start. Descriptors beyond what the burst queue holds stay in the region, and a
region with fewer than four free words holds ``fh_ready`` low for every
stream.

Dropped words
~~~~~~~~~~~~~

A word that is taken but cannot be used is dropped and counted once, by the
first rule in the table that it matches.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - word
     - counted in
   * - kind 3, or a lane at or above ``NUM_LANES``
     - ``FH_ABSENT_DROPS``
   * - lane disabled (never enabled, or stopped after a disable) or in its
       lane reset
     - lane's ``DROPPED_WORDS``
   * - sample word for a GSM lane, or descriptor half for an OFDM lane
     - lane's ``DROPPED_WORDS``
   * - sample word for a full region
     - lane's ``DROPPED_WORDS``
   * - low half for a region with fewer than two free words
     - lane's ``DROPPED_WORDS``
   * - high half that does not directly follow the low half of its stream
       among the lane's words
     - lane's ``DROPPED_WORDS``
   * - low half followed by a word of its lane other than its high half (the
       low half counts)
     - lane's ``DROPPED_WORDS``
   * - low half still waiting for its high half when its lane stops
     - lane's ``DROPPED_WORDS``

A descriptor therefore enters the burst queue whole or not at all. Words of
other lanes can come between a low half and its high half, and so can kind-3
words, which belong to no lane. Words left in a lane's regions when it stops
are discarded at its next lane reset, or at an earlier fronthaul flush, and
are not counted.

OFDM streams
~~~~~~~~~~~~

Sample ``q`` of a stream, counted from 0 at the lane's start or last restart,
plays at input index ``S + q``, whatever the time at which its word arrived.
When a sample is due and the stream's region is empty, the stream plays a zero
sample, counts one underflow in the lane's ``UNDERFLOWS`` and adds one to its
sample debt. While the debt is above zero, each arriving sample is discarded
and takes one off the debt. After a gap the stream is back in its place in
time once the late samples have been discarded.

A sample word never reaches a full region, because ``fh_ready`` is high only
while every region of an open lane has four free words or more, and the port
takes a word only while ``fh_ready`` is high. The full-region row of the drop
table therefore counts nothing in normal use, and a stream keeps its place
however far ahead it is sent.

GSM streams
~~~~~~~~~~~

When a GSM stream is idle at input index ``k`` and its burst queue is not
empty, the head descriptor is examined. It starts a burst at ``k`` when
``start`` equals ``k``, waits when ``start - k`` is positive as a signed 32-bit
number, and is dropped and counted in ``LATE_DESCRIPTORS`` when it is
negative. One descriptor is examined per index. A stream is busy from a
burst's first sample to the last sample of its 512-sample falling ramp, so a
descriptor whose start falls inside the previous burst is dropped as late.

East port
---------

``jesd_tx`` starts once the output buffers hold 32 words (64 samples of every
antenna) after a reset or flush. From then on, every clk_jesd cycle with
``jesd_valid`` high carries the next East sample ``n`` of all four antennas,
with antenna ``a`` in ``jesd_data[32a+31:32a]`` as 16-bit I above 16-bit Q.
There is no backpressure, so the receiver must take every sample.

If the buffers run empty, ``jesd_valid`` is low for that cycle and the sample
follows in a later cycle, so no index is skipped. The pipeline is faster than
the port, and in steady state ``jesd_valid`` is high on every cycle. The
sustained workload must show ``jesd_valid`` high on 100% of the cycles after
the start. The value of ``jesd_data`` in a cycle with ``jesd_valid`` low is
not specified.

The first East sample after rst_core_n carries ``n = 0``, and samples then
follow in index order. After an East reset alone the stream resumes at a later
index (see Resets).

A GSM stream outside a burst plays zero samples through the power ramp, at
the first gain of the rising ramp table and a power of zero. The samples of
a GSM lane, and East from the first index of its window on, are specified
only once the rising ramp table holds its first word (address 0x3000), even
while the lane plays no burst, because the ramp reads that word for every
sample. Write the first word of both ramp tables (0x3000 and 0x3100) before
you enable a GSM lane.

Register ring
-------------

The ring carries frames of seven bytes. ``ring_in_frame`` is high for exactly
seven consecutive clk_ring cycles per frame, and frames can follow one another
with no gap.

====  =====================
byte  content
====  =====================
0     command
1     address bits 15:8
2     address bits 7:0
3     data bits 31:24
4     data bits 23:16
5     data bits 15:8
6     data bits 7:0
====  =====================

Every byte that arrives on ``ring_in_data`` with its ``ring_in_frame`` bit,
framed or not, leaves on ``ring_out_data`` and ``ring_out_frame`` exactly 16
clk_ring cycles later. The node executes the frames whose command byte is
0x01 or 0x02 and forwards every other frame unchanged, including frames that
another node has already marked.

=======  ===============================================================
command  action
=======  ===============================================================
0x01     write the 32-bit data to the address
0x02     read the address, and the data bytes leave with its contents
other    forwarded unchanged
=======  ===============================================================

The command byte of an executed frame leaves with bit 7 set when the access is
accepted and bit 6 set when it is refused, and exactly one of the two is set.
An access is refused when its address has no register or table (reserved
addresses and the windows of absent lanes), when its command byte arrives
while the previous access is still in its clock-domain handshake, and when
clk_div4 has not acknowledged it by the time its command byte leaves. Frames
that start at least 16 clk_ring cycles apart are never refused as busy. A
refused write changes nothing, and the data bytes of a refused read leave as
zero.

A write to a read-only register is accepted and has no effect. Reserved bits
read as zero, and writes to them are ignored.

A ring access crosses to clk_div4 through a four-phase handshake. A register
write takes effect in the clk_div4 cycle that takes it, and a read returns the
value in that cycle. A table write is acknowledged when clk_div4 takes it and
lands within 64 clk_div4 cycles, in a cycle in which the data path does not
read that table. A table read waits for such a cycle before it is
acknowledged.

Register map
------------

Addresses count 32-bit registers. ``l`` is the lane number and ``a`` the
stream.

================  ====================  ==  =====  ========================================
address           name                  ac  reset  content
================  ====================  ==  =====  ========================================
0x0000            ``DUC_ID``            RO         0xD0C1_0000 plus ``NUM_LANES``
0x0001            ``FRAME_TIMER``       RO  0      ``frame_timer``, 32 bits
0x0003            ``FH_ABSENT_DROPS``   RO  0      words for absent lanes or of kind 3,
                                                   16 bits
0x0010 + 16l      ``LANE_CTRL``         RW  0      bit 0 enable, bit 1 GSM (0 OFDM)
0x0011 + 16l      ``LANE_SWITCH``       RW  0      switch index ``S``, 32 bits
0x0012 + 16l + a  ``STREAM_FREQ``       RW  0      OFDM frequency word of stream ``a``
0x0016 + 16l      ``UNDERFLOWS``        RO  0      OFDM underflows of the lane, 16 bits
0x0017 + 16l      ``DROPPED_WORDS``     RO  0      fronthaul words dropped, 16 bits
0x0018 + 16l      ``LATE_DESCRIPTORS``  RO  0      late descriptors dropped, 16 bits
0x0019 + 16l      ``LANE_STATUS``       RO  0      bit 0 contributing, bit 1 in lane reset,
                                                   bit 2 late start
================  ====================  ==  =====  ========================================

Counters count up by one for every event, wrap at 16 bits and are cleared only
by rst_core_n. Reading a register has no side effect. ``LANE_CTRL`` reads back
the value last written, also where that value has not taken effect yet.

``LANE_STATUS`` bit 0 is set at the end of the lane reset and cleared once the
combiner has summed the last index of the lane's window (``4 * S_off - 1``).
Bit 1 is set during the lane reset. Bit 2 is set when the lane started later
than its ``S`` and is cleared when the next lane reset begins.

Tables
------

============  =====================================  ========  =====================================
table         address                                entry     content
============  =====================================  ========  =====================================
main pulse    0x1000 + 0x400l + 2e (bits 31:0),      64 bits   ``C0_s(e)`` in bits ``16s+15:16s``,
              0x1000 + 0x400l + 2e + 1 (bits 63:32)            s = 0 to 3
second pulse  0x1200 + 0x400l + e                    32 bits   ``C1_s(e)`` in bits ``16s+15:16s``,
                                                               s = 0, 1
hop list      0x1300 + 0x400l + 64a + h              32 bits   hop word ``h`` of stream ``a``
all lanes     0x2C00 to 0x2FFF, laid out as one      as above  write only, reads as zero
              lane's window
rising ramp   0x3000 + w                             32 bits   ``RISE[2w]`` in bits 15:0,
                                                               ``RISE[2w+1]`` in bits 31:16
falling ramp  0x3100 + w                             32 bits   ``FALL[2w]`` and ``FALL[2w+1]`` alike
============  =====================================  ========  =====================================

The index ``e`` (0 to 255) is the table phase. Pulse coefficients are signed,
and ramp gains and hop words are unsigned. A write to the all-lanes window goes
to the same entry of every lane. The ramp tables are shared by all lanes.

A write to the low half of a main-pulse entry is held in the node and goes to
the table, as one 64-bit write, with the write of the high half. One holding
register serves every lane and the all-lanes window, and a second low-half
write replaces the held value. Write the low half and then the high half of the
same entry. A read of either half returns the table's entry, never the held
value.

No reset changes a table. The contents after power-up are unknown, so load
every table that a lane uses before you enable it.

Lane control
------------

A lane is started, stopped and moved between OFDM and GSM through
``LANE_SWITCH`` and ``LANE_CTRL``. You write ``LANE_SWITCH`` first and
``LANE_CTRL`` second. A disable takes ``S`` from ``LANE_SWITCH`` when its
write takes effect, and an enable takes it when its lane reset ends, so leave
``LANE_SWITCH`` unchanged from an enable until ``LANE_STATUS`` bit 0 is set.

Enable. When the enable goes from 0 to 1, the lane runs a lane reset of 16
clk_div4 cycles. The reset empties the lane's pipeline, both sides of its four
regions and its burst queue, and clears the stream phases and sample debts.
The lane then takes its mode from ``LANE_CTRL`` and the frequency of each OFDM
stream from ``STREAM_FREQ``, and contributes from input index ``S_on = S`` on.
Its first contribution to the combiner is at mixer index ``m = 4 * S_on``.

``S`` must be at least 64 indices after ``frame_timer`` at the time of the
write. Three ring frames (a read of ``FRAME_TIMER`` and the two writes) take
about 15 indices, so ``FRAME_TIMER`` plus 80 is a safe choice. A lane whose
``S`` has passed when its reset ends starts at the next index instead, which
becomes ``S_on``, and sets ``LANE_STATUS`` bit 2. ``S`` has passed when
``S - frame_timer`` is negative as a signed 32-bit number, with
``frame_timer`` taken after an advance in the same clk_div4 cycle.

Disable. When the enable goes from 1 to 0, the lane keeps running until the
input index reaches ``S_off = S``. The combiner counts the lane as zero from
``m = 4 * S_off`` on, the samples still in its filters are discarded, and its
data-path clocks stop. If ``S`` has already passed, the lane stops at the next
index. A disable with ``S_off`` at or below ``S_on`` leaves the lane with an
empty window.

Switch. A lane is moved between modes by a disable at ``S1``, a write of the
new mode with the enable at 0, and an enable at ``S2``. To avoid a late start,
choose ``S2`` at least 96 indices after ``S1``, because the lane reset can only
begin once the combiner has passed ``4 * S1``.

Restart after a fronthaul flush. A flush leaves the OFDM streams of a running
lane playing zeros, without counting underflows. The first ``LANE_SWITCH``
write that clk_div4 takes after the lane's flush has ended restarts all four
streams with ``q = 0`` at the written index, or, if that index has passed, at
the first index that begins after the write is taken. Write it after
``fh_ready`` has risen again. A flush has the same effect on a lane whose
reset has ended but which has not reached ``S_on``. The streams then play
zeros from ``S_on`` until the restart, which starts them at the later of the
written index and ``S_on``. A flush that ends within the lane reset has no
effect. A lane reset that runs after the flush, for an enable held behind a
disable, clears the flush's effect, and the new window plays from its ``S_on``
with no restart write. A GSM lane keeps its burst queue through a flush, and
only the descriptor halves in its regions are lost.

A disabled lane keeps its tables, registers, region pointers and enable logic
running, so you can load it, read it and flush it at any time.

Resets
------

Each reset is asserted asynchronously. The logic behind it leaves reset on the
second or third rising edge of its own clock after the pin rises, depending on
where the rise falls in the cycle, and runs normally from the next edge. Every clock must be running when a reset is
released, because each release ends in a sequence or handshake on other
clocks. Resets can overlap and be released in any order, and a port resumes
once every reset behind it has ended.

.. list-table::
   :header-rows: 1
   :widths: 14 10 42 34

   * - reset
     - minimum
     - effect at the ports
     - resumption
   * - ``rst_core_n``
     - 10 ns
     - ``fh_ready`` and ``jesd_valid`` fall at once. Every register and
       counter returns to its reset value, ``frame_timer`` to 0 and every
       lane to disabled. Every word and sample in the block is lost. A
       burst that is playing is cut off, and the next burst of its stream
       plays both ramps from their first gain. The ring keeps forwarding
       bytes.
     - ``fh_ready`` rises after the fronthaul flush. The East port starts
       again with ``n = 0`` and plays zeros until a lane is enabled. Send no
       ring frame from the fall of ``rst_core_n`` until 50 ns after it rises.
   * - ``rst_fh_n``
     - 6 ns
     - ``fh_ready`` falls at once. Every word taken before the reset is lost,
       and one that the drop table drops is still counted. Every region of
       every lane is flushed on both sides. OFDM streams
       of running lanes play zeros, without counting underflows, from a few
       clk_div4 cycles after the fall until restarted. Counters keep their
       values.
     - ``fh_ready`` rises after every lane has acknowledged the flush, and a
       word offered at the first edge with ``fh_ready`` high is taken.
   * - ``rst_jesd_n``
     - 10 ns
     - ``jesd_valid`` falls at once. The output buffers are flushed and the
       samples in them are lost. While the port is in reset the pipeline
       stops, so the regions fill and ``fh_ready`` can fall, but no other
       sample is lost.
     - The stream starts again once the buffers hold 32 words, at the index
       of the first sample written after the flush. No more than the 128
       samples of each antenna that the buffers hold, and those in the port's
       own registers, are lost.
   * - ``rst_ring_n``
     - 20 ns
     - ``ring_out_frame`` goes low at the first clk_ring edge, and every
       byte in the node loses its frame bit, so a frame that was leaving is
       cut short. Registers and tables keep their values.
     - Bytes sampled from the fourth clk_ring edge after the rise on are
       forwarded and executed as usual. Release the reset while
       ``ring_in_frame`` is low, because the tail of a frame that is arriving
       at the release is parsed as a new frame.

Scan
----

``scan_mode`` and ``scan_en`` must be low and static in mission mode. In shift
mode both are high, every port clock runs at 200 MHz and every reset pin is
held high. ``scan_mode`` opens the divider gates, so clk_div2 and clk_div4 are
clk_core, and releases every synchronous reset. ``scan_en`` opens the lane
gates and selects the scan input of every scan flop.

``scan_mode`` is static and untimed in both modes, so change it only while the
port clocks are stopped. ``scan_en`` is timed in shift mode with the 1.0 ns
input budget on clk_core: it may change up to 1.0 ns after a clk_core edge and
has settled at every scan flop and lane gate by the next edge at 200 MHz.

There are 16 chains, one per bit of ``scan_in`` and ``scan_out``. Chains 0 to
12 run on the clk_core family, chain 13 on clk_fh, chain 14 on clk_jesd and
chain 15 on clk_ring. The reset synchronizers, ``fh_ready``, ``jesd_valid``
and the first stage of every synchronizer are not in a chain. Shifting leaves
every register in an arbitrary state, so assert every reset before you return
to mission mode.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address,
table, counter or port, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Ring write and data-path read of one table
     - The write waits for a free read cycle and the read is never delayed or
       disturbed. The write lands within the 64 clk_div4 cycles given under
       Register ring.
   * - Ring write and a synthesizer read of the same entry
     - Each read returns the whole old entry or the whole new one, never a
       mix. Reads before the landing cycle return the old entry and reads
       after it the new one. Because the landing cycle cannot be seen from
       outside, a sample that reads an entry while it is being written can
       use either value. To get a defined output, reload a table only while
       its lane is disabled or the streams that read it are idle.
   * - Two ring frames in flight
     - The node serves one access at a time, and the second frame is refused
       as busy with no effect. Of two accepted accesses to one address the
       later one wins.
   * - All-lanes window and a lane's own table
     - A write to the all-lanes window lands in each lane in that lane's own
       free cycle, and the access ends when every lane has taken it. It never
       overlaps a write to one lane's table, so the later write wins.
   * - Lanes at the combiner
     - Words of different lanes for one index can arrive in any order and in
       any cycles. The sum is exact and is saturated to 18 bits once, when
       the index is complete, so the order of addition is free. A lane counts
       as zero at every index outside its window ``[4 * S_on, 4 * S_off)``,
       and the combiner does not wait for it there.
   * - Lane enabled while others run
     - The other lanes are not disturbed. The new lane adds nothing below
       ``m = 4 * S_on``. Its words are sent after its lane reset, in the
       window given under Flow control.
   * - Enable written before a disable has reached ``S_off``
     - The enable is held. Once ``LANE_STATUS`` bit 0 has cleared, the lane
       reset runs and the lane starts at the ``S`` in ``LANE_SWITCH`` when
       that reset ends, or late by the rule for a late start.
   * - Disable written while an enable is held
     - The enable is withdrawn. The lane stops at the ``S_off`` already set
       and stays stopped, and ``LANE_SWITCH`` can be written again at once.
   * - Disable written during the lane reset
     - The reset completes, and the disable then acts as written.
   * - ``LANE_SWITCH`` written while the lane runs
     - The running lane's window is not changed. The value is used by the
       next disable or lane start, or by the restart after a fronthaul
       flush.
   * - Mode or ``STREAM_FREQ`` written while the lane runs
     - No effect until the next enable.
   * - Counter read and its increment in one cycle
     - The read returns the count before the increment, and the event is in
       the next read. Drops are counted on clk_fh and cross to clk_div4, so a
       read can miss a drop of the last few clk_div4 cycles, which the next
       read includes. No event is lost.
   * - ``FRAME_TIMER`` read and its advance in one cycle
     - The read returns the value before the advance.
   * - Several drops or underflows at once
     - Every event counts one, also when several streams underflow or drop a
       descriptor in one cycle, or a drop and an underflow meet. A word that
       matches several drop rules counts once, by the drop table.
   * - Descriptor half and a full region
     - A low half is dropped if its region has fewer than two free words.
       Its high half is then dropped too, because it does not follow an
       accepted low half, and each half counts one. An accepted low half has
       reserved the word for its high half.
   * - Flush and a new fronthaul word
     - ``fh_ready`` is low for the whole flush, so a word offered then is not
       taken and not dropped. The sender keeps it.
   * - Input region write and read
     - A word is read only after its write has crossed to clk_div4, so a read
       never meets a write of the same word.
   * - Fronthaul reset during a transfer
     - No word is taken at a clk_fh edge at which ``rst_fh_n`` or
       ``rst_core_n`` is low. Every word taken before is lost, and one that
       matches a row of the drop table is still counted there.
   * - Ring reset during a ring write
     - The ring side's address and data registers have no reset, so the
       write never lands with other data. A write that clk_div4 has taken
       completes, and one that it has not taken is dropped. A frame that
       starts while a taken write completes is refused as busy.
   * - Core reset during a ring access
     - Not defined. Send no frame in that time (see Resets).
   * - East reset during a sample
     - ``jesd_valid`` is low at every clk_jesd edge while ``rst_jesd_n`` or
       ``rst_core_n`` is low, so the sample on the port when the reset falls
       is not delivered. It is lost with the buffered samples.

Four-lane block
---------------

``duc4`` holds ``duc`` at ``NUM_LANES = 4``. Its ports, the port clocks, the
timing budgets, the resets and both scan modes are those of ``duc``, and so is
every rule of this guide. Two pins stand on another side: ``clk_core`` and
``rst_core_n`` enter on the east edge at the middle of the lane stack, where
the clock root stands. The East stream is the same as at two lanes, with the
same start after a reset or flush and the same latency. Above two lanes the
combiner registers each lane's word once more before its accumulators, but
the release of an index keeps its cycle, so the extra stage is not seen at
the pins.

Every port is still registered. The scan inputs of chains 0 to 11 and 13
and the scan outputs of chains 0 to 11 meet the end flops of the lanes' own
chains, and every other port meets a register of the top. The budgets are
those of ``duc``. Each counts from the register of the top nearest the mean
arrival of its clock, whose arrival differs from that in ``duc``. The
Integration notes (Four-lane block) give those arrivals for the final layout,
with the position and layer of every pin and the timing models to use.

At both lane counts the first sample after a core reset leaves at the 32nd
or 33rd clk_jesd edge after ``rst_core_n`` rises, with ``rst_jesd_n`` high,
depending on where the release falls in the clk_jesd cycle. The edge at which
the stream restarts after an East flush, and the samples lost, vary with the
phase of the release and the lanes in use, within the bound given under
Resets.

Wherever this guide counts lanes, ``duc4`` has lanes 0 to 3:

==========================  ===========================  ===========================
item                        ``duc``, two lanes           ``duc4``, four lanes
==========================  ===========================  ===========================
``DUC_ID``                  0xD0C1_0002                  0xD0C1_0004
lanes in the tag's lane     0 and 1, lanes 2 to 7        0 to 3, lanes 4 to 7
field                       absent                       absent
input regions               8                            16
lane registers              0x0010 to 0x0029             0x0010 to 0x0049
lane tables                 0x1000 to 0x17FF             0x1000 to 0x1FFF
refused as an absent lane   register and table windows   register and table windows
                            of lanes 2 to 7              of lanes 4 to 7
``FH_ABSENT_DROPS``         kind 3 and lanes 2 to 7      kind 3 and lanes 4 to 7
lanes that a write to the   2                            4
all-lanes window reaches
==========================  ===========================  ===========================

Each of lanes 0 to 3 has its own ``LANE_CTRL``, ``LANE_SWITCH``,
``STREAM_FREQ``, ``UNDERFLOWS``, ``DROPPED_WORDS``, ``LATE_DESCRIPTORS`` and
``LANE_STATUS``, and its own main-pulse table, second-pulse table and hop
list, at the addresses of the register map and the table map with ``l`` = 0
to 3. The ramp tables are still shared by all lanes.

The 16 streams are sent in the window given under Flow control, as at two
lanes. The scan chains keep their numbers and clocks at the pins. Inside
``duc4``, chains 0 to 11 and chain 13 pass through the lanes' own chains
(Apurimac-DUC specification, Four-lane derivative): top chain ``3l + k`` runs
through chain ``k`` of lane ``l``, and chain 13 through chain 3 of lanes 0 to
3 before the top's clk_fh flops. The chains are therefore longer than in
``duc``. The lengths are those of the final netlists, traced and shifted by
the project's scan check:

=======  ========  ================  ================
chain    clock     ``duc`` (flops)   ``duc4`` (flops)
=======  ========  ================  ================
0 to 11  clk_core  1,485 each        2,601 to 2,602
12       clk_core  1,478             4,417
13       clk_fh    359               575
14       clk_jesd  162               162
15       clk_ring  275               275
=======  ========  ================  ================

A full load of ``duc4`` takes 4,417 shift cycles.

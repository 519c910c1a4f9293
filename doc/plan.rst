Apurimac-DUC specification
==========================

Apurimac-DUC is the transmit digital up-converter of a 4T4R radio unit front
end. It takes LTE or NR carriers as 16-bit I/Q at 30.72 MS/s and GSM carriers
as burst descriptors, moves every carrier to its place in the band, sums the
carriers of each antenna and delivers one 245.76 MS/s sample per antenna per
clk_jesd cycle. The released block is one flat level, ``duc``, in ASAP7,
signed off at SS (0.63 V, 100 C) with clk_core at 1,350 MHz. The four-lane
derivative ``duc4`` is built from the same RTL in two levels, with the lane
hardened once and placed four times (Four-lane derivative).

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. The behaviour seen at the ports
and registers is given in full in the interface guide (Apurimac-DUC interface,
all sections).

Lanes and streams
-----------------

The top parameter ``NUM_LANES`` (2 to 5, default 2) sets the number of carrier
lanes. Lane ``l`` carries carrier ``l`` on all four antennas, so each lane
time-shares four carrier-antenna streams, and stream ``a`` of a lane belongs to
antenna ``a``. A lane is either an OFDM lane, which plays fronthaul samples, or
a GSM lane, which synthesizes bursts from descriptors. The mode is taken when
the lane is enabled.

The data path of one lane, for one stream, is:

============================  =========  ===============  ==================
stage                         clock      rate per stream  unit
============================  =========  ===============  ==================
input buffer write            clk_fh     128-bit words    ``fh_deframer``
input buffer read             clk_div4   30.72 MS/s       ``lane_input``
burst queue                   clk_div4   per burst        ``burst_queue``
GMSK synthesis (GSM lanes)    clk_div4   30.72 MS/s       ``gmsk_synth``
power ramp (GSM lanes)        clk_div4   30.72 MS/s       ``burst_ramp``
first halfband, x2            clk_div4   61.44 MS/s out   ``halfband1``
second halfband, x2           clk_div2   122.88 MS/s out  ``halfband2``
NCO mixer with hopping        clk_div2   122.88 MS/s      ``nco_mixer``
carrier sum per antenna       clk_core   122.88 MS/s      ``combiner``
final halfband, x2            clk_core   245.76 MS/s out  ``halfband3``
output buffer, East port      clk_jesd   245.76 MS/s      ``jesd_tx``
============================  =========  ===============  ==================

The pipeline is pulled from the East port. Every stage moves a sample only when
the stage below can take it, so no stage ever drops or repeats a sample, and
the output is a function of the inputs and the sample indices alone, not of the
clock ratios.

Sample indices
--------------

``frame_timer`` is a 32-bit count of 30.72 MS/s sample indices, kept on
clk_div4 for the whole block. It is 0 after rst_core_n and advances by one each
time every lane that is running has taken the sample of the current index into
its pipeline, and the combiner is no more than 256 mixer-rate indices behind
(``4 * frame_timer - combiner_index < 256``). With no lane running the timer
still advances at the rate that the East port pulls.

Three index scales are used:

* ``k``, the input index at 30.72 MS/s, equal to ``frame_timer`` when the
  sample is generated,
* ``m = 4k + i`` (``i`` = 0 to 3), the mixer and combiner index at 122.88 MS/s,
* ``n = 2m + j`` (``j`` = 0, 1), the East index at 245.76 MS/s.

The first East sample after rst_core_n carries ``n = 0``, and East samples
then follow in index order with no gap. After an East flush alone the stream
resumes at a later index (see Resets). GSM burst start times and OFDM start indices are
both given in ``k``, which is how GSM timeslots line up with OFDM symbols.

Lane enable, disable and switch
-------------------------------

Each lane has a control register ``LANE_CTRL`` (enable, mode) and a switch
index ``LANE_SWITCH``. You write ``LANE_SWITCH`` first and ``LANE_CTRL`` second.

Enable. When ``LANE_CTRL.enable`` goes from 0 to 1 the lane runs a lane reset
of 16 clk_div4 cycles with its clock gates open. The reset empties the lane's
pipeline, both sides of its four input buffer regions and its burst queue, and
clears the stream phases. The lane then contributes from input index
``S = LANE_SWITCH`` on. It gives zero for every index below ``S``, so its
first contribution to the combiner is at ``m = 4S``. ``S`` must be at least 64
indices after the ``frame_timer`` value at the time of the write, and an enable
that follows a disable at ``S1`` needs ``S >= S1 + 96`` to start on time,
because the lane reset begins only once the combiner has passed ``4 * S1``. A lane whose
``S`` has passed when its reset ends starts at the next index, and sets
``LANE_STATUS.late_start``. ``S`` has passed when ``S - frame_timer`` is
negative as a signed 32-bit number, with ``frame_timer`` taken after an
advance in the same clk_div4 cycle.

Disable. When ``LANE_CTRL.enable`` goes from 1 to 0 the lane keeps running,
and keeps taking fronthaul words, until the input index reaches
``S = LANE_SWITCH``. A disable whose ``S`` has passed stops the lane at the
next index. The combiner counts it from
``m = 4S`` on as zero, the samples still in its filters are discarded, and its
data-path clock gates close.

Switch. A lane is moved between OFDM and GSM by a disable at ``S1``, a write of
the new mode with ``enable`` = 0, and an enable at ``S2 >= S1``. A write that
changes the mode of an enabled lane has no effect until the next enable.

A disabled lane keeps its tables, its ring write handshake, its input buffer
pointers and its enable logic on the ungated clk_div4, so it can be loaded and
flushed at any time. Its table read requests are masked while its data path is
stopped, so every table cycle is free for ring writes.

Fronthaul input
---------------

The fronthaul port is 128 data bits and an 8-bit tag with valid and ready on
clk_fh. A transfer happens at a rising clk_fh edge with ``fh_valid`` and
``fh_ready`` both high.

=======  ========  ======================================================
bits     field     meaning
=======  ========  ======================================================
7:6      kind      0 samples, 1 descriptor low half, 2 descriptor high half,
                   3 reserved
5:3      lane      0 to 7; lanes at or above ``NUM_LANES`` are absent
2        reserved  must be 0, ignored
1:0      stream    antenna of the carrier-antenna stream
=======  ========  ======================================================

A sample word holds four consecutive samples of one stream, sample ``s`` in
bits ``32s+31:32s``, I in the upper half. Each lane has four regions of 32
words, one per stream, in its two input buffers (the low 64 bits in one macro,
the high 64 bits in the other, at one address). A GSM lane's regions carry
descriptor halves instead of samples.

A word is dropped and counted when its kind is reserved or its lane is absent
(``FH_ABSENT_DROPS``), and when its lane is not enabled or is in its lane
reset, its kind does not match the lane's mode, or its region is full (the lane's
``DROPPED_WORDS``). A descriptor is dropped whole: a low half is taken only if
its region has two free words, a high half only directly after the low half
of the same stream, and a low half that is followed by another word of the
same lane other than its high half is dropped.

``fh_ready`` is one registered bit for all streams. It is low during any reset
behind the port, during a flush, and while any enabled stream's region has
fewer than four free words, counted from the write pointer and the read
pointer as last seen across the crossing. Because one region stops the port
for every stream, the deframer must send each OFDM word in a window before the
index at which it is due. Word ``w`` of a stream is due at ``S + 4w``, where
``S`` is the index at which the stream started or last restarted. It is sent
after ``frame_timer`` has reached ``S + 4w - 96`` and before it reaches
``S + 4w``. Within that window the order of words and streams is free.

The lead of 24 words (96 indices) follows from the region. A region holds 32
words and stops the port at 29 in use, when fewer than four are free, so 28
can wait in it. A word is freed when its last sample is read, and the port
sees the freed word through the read pointer's Gray register, the two
synchronizer stages and the ``fh_ready`` register, at most five clk_div4
cycles and four clk_fh cycles (about 25 ns) after the index is taken. A
running lane takes an index at most every seven clk_div4 cycles (20.7 ns), so
``frame_timer`` moves on by one index at most in that time. The port therefore
counts at most 26 words in use for a stream sent 24 words ahead: the 24, the
word in play and the word whose release is still crossing. The four free words
cover the three transfers that the port register and the registered
``fh_ready`` let in before the count includes them.

OFDM streams
------------

Stream sample ``q`` (counted from 0 after the lane reset or the last flush)
plays at input index ``S + q``. When a stream's sample is due and its region is
empty, the stream gives a zero sample, counts one underflow in
``UNDERFLOWS`` and adds one to its sample debt. Samples that arrive while the
debt is above zero are discarded one for one, so after a gap the stream
returns to its place in time. No sample word is lost at a full region.
``fh_ready`` is high only while every region of an open lane has four free
words or more, and the port takes a word only while ``fh_ready`` is high, so
the words in flight when it falls still fit.

After a fronthaul flush the OFDM streams of a running lane play zeros, without
counting underflows, until ``LANE_SWITCH`` is written again, and then restart
with ``q = 0`` at the written index.

Burst descriptors
-----------------

A burst descriptor is 256 bits, sent as a low half (bits 127:0) and a high
half (bits 255:128).

========  ============  ==================================================
bits      field         meaning
========  ============  ==================================================
159:0     bits          burst bits, bit 0 first on air
167:160   bit_count     number of burst bits, 1 to 160
173:168   hop           index into the stream's 64 hop words
175:174   reserved      0
191:176   power         unsigned gain, 0x8000 is 1.0
223:192   start         input index ``k`` of the burst's first sample
239:224   start_phase   symbol phase accumulator at the first sample, < 36864
255:240   reserved      0
========  ============  ==================================================

A GSM lane moves each complete descriptor from its region into the stream's
part of the burst queue (16 descriptors a stream, addresses ``16a`` to
``16a+15``). The queue is read in order. When a stream is idle at input index
``k`` and its queue is not empty, the head descriptor is examined: it starts a
burst at ``k`` if ``start = k``, it is dropped and counted in
``LATE_DESCRIPTORS`` if ``start - k`` is negative as a signed 32-bit number,
and it waits otherwise. One descriptor is examined per index. A descriptor
is examined only once it has reached the burst queue, which happens while the
lane's data path runs, so a stream first examines a new head at the first
index at or after the later of ``S`` and the descriptor's move into the queue.
Because ``fh_ready`` can hold the port low, a start close to the late limit
must allow for that delay. The hop word is
read from the hop list (address ``64a + hop``) when the descriptor is
examined.

GMSK synthesis
--------------

A GSM stream outside a burst gives zero samples. Inside a burst the symbol
phase accumulator ``acc`` starts at ``start_phase`` and the symbol count ``K``
at 0. For each sample:

1. The table phase is ``p = acc / 144`` (0 to 255).
2. The main-pulse table word at address ``p`` holds ``C0_s(p)`` for segments
   ``s`` = 0 to 3 in bits ``16s+15:16s``, signed. The second-pulse table word
   at ``p`` holds ``C1_s(p)`` for ``s`` = 0, 1.
3. The sample is

   ``sum_{s=0..3} rot(q0[K-s], C0_s(p)) + sum_{s=0..1} rot(q1[K-s], C1_s(p))``

   over symbols ``0 <= K-s < bit_count`` only, where ``rot(0,c) = (c, 0)``,
   ``rot(1,c) = (0, c)``, ``rot(2,c) = (-c, 0)``, ``rot(3,c) = (0, -c)`` as
   (I, Q). I and Q are summed in 19 bits and saturated to 16 bits.
4. ``acc`` advances by 325. If it reaches 36864 it wraps by 36864 and ``K``
   advances by one.

The quadrants follow from the bits: ``e[k] = b[k] xor b[k-1]`` with
``b[-1] = 1``, ``d[k]`` is 1 when ``e[k]`` is 0 and 3 when it is 1, then
``q0[k] = (q0[k-1] + d[k]) mod 4`` with ``q0[-1] = 0``, and
``q1[k] = (q0[k-2] + d[k]) mod 4`` with ``q0[-2] = 0``. The phase step of
325/36864 of a symbol per sample is the exact ratio of 30.72 MHz to the GSM
symbol rate of 13 MHz / 48.

The burst's falling ramp starts at the first sample with ``K = bit_count`` and
lasts 512 samples. The burst ends after the last sample of the falling ramp and
the stream is idle from the next index.

Power ramp
----------

Burst sample ``r`` counts from 0 at the burst's first sample, falling-ramp
sample ``f`` from 0 at the falling ramp's first sample. The ramp gain is
``RISE[r]`` for ``r < 512`` outside the falling ramp, ``FALL[f]`` in the
falling ramp, and 0x8000 otherwise. The rising table word ``w`` holds
``RISE[2w]`` in bits 15:0 and ``RISE[2w+1]`` in bits 31:16, and the falling
table likewise. Each of I and Q is scaled twice, with ``gain`` and ``power`` unsigned:

``y1 = sat16((x * gain + 0x4000) >>> 15)``,
``y = sat16((y1 * power + 0x4000) >>> 15)``.

OFDM samples bypass the ramp. The two ramp tables are shared by all lanes and
are read in a fixed time-division schedule of ``4 * NUM_LANES + 1`` clk_div4
slots, one for each stream and one for a ring write. One read returns the
gains of two samples, and a stream fetches its next word ahead of use.

Halfband interpolators
----------------------

Every interpolator doubles the rate with the same rule. With odd-phase
coefficients ``c[0..2N-1]`` (symmetric, summing to ``2^S``) and input ``x``
(zero before the lane reset ends), input ``x[u]`` gives the two outputs

``z[2u] = x[u-N]``,
``z[2u+1] = sat((sum_{t=0..2N-1} c[t] * x[u-t] + 2^(S-1)) >>> S)``.

=============  ====  ==  ===========================================  ========
filter         N     S   c[0] to c[N-1] (the rest mirrored)           in, out
=============  ====  ==  ===========================================  ========
``halfband1``  6     15  -11, 159, -689, 2062, -5440, 20303           16, 16
``halfband2``  3     10  27, -136, 621                                16, 16
``halfband3``  2     4   -1, 9                                        18, 16
=============  ====  ==  ===========================================  ========

``halfband1`` is a 23-tap Kaiser-window halfband (passband to 0.146 of its
output rate within 0.01 dB, stopband from 0.354 below -69 dB), ``halfband2`` an
11-tap one (-57 dB from 0.427), and ``halfband3`` the 7-tap cubic interpolator,
which needs no multiplier at clk_core. I and Q are filtered alike, and each
stream has its own delay line. ``halfband3`` saturates its even outputs to 16
bits too.

NCO mixer
---------

Each stream has a 32-bit phase ``P`` and a frequency word ``F``. Mixer sample
``m`` is rotated by ``P``, then ``P`` advances by ``F``. For an OFDM stream
``F`` is ``STREAM_FREQ[a]`` of its lane, taken at the lane reset. For a GSM
stream the hop word read for a burst travels with the burst's first sample,
and ``F`` takes it at the first mixer sample of the burst (``m = 4 * start``)
before ``P`` advances. ``P``, and ``F`` of a GSM stream, are 0 after the lane
reset. ``P`` advances only with a mixer sample, so for an OFDM stream it is 0
at the lane's first mixer index ``m = 4 * S_on``.

The rotation is a CORDIC in rotation mode on the sample itself:

1. ``theta = P[31:14]``. The quadrant ``P[31:30]`` turns ``(x, y)`` by 0, 90,
   180 or 270 degrees: ``(x, y)``, ``(-y, x)``, ``(-x, -y)``, ``(y, -x)``.
2. ``z = P[29:14]`` as a non-negative 19-bit signed value, and ``x``, ``y`` in
   20 bits.
3. For ``i`` = 0 to 13: if ``z >= 0`` then ``x, y, z = x - (y >>> i),
   y + (x >>> i), z - A[i]``, else ``x + (y >>> i), y - (x >>> i), z + A[i]``,
   with ``A`` = 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41,
   20, 10, 5 (``atan(2^-i)`` in units of ``2^-18`` turn).
4. The gain of 1.64676 is removed by ``sat18((x * 19898 + 0x4000) >>> 15)``,
   and the same for ``y``.

The mixer output is 18-bit I and Q at the scale of the 16-bit input.

Combiner and handoff
--------------------

A lane hands the combiner one 144-bit word per mixer index: 18-bit I above
18-bit Q for antenna ``a`` in bits ``36a+35:36a``, with the low four bits of
``m`` beside it. The word is captured in a clk_core register at the combiner's
edge before any logic. The combiner keeps one accumulator per antenna, I and
Q, for each of the two indices that can be in flight (``m`` even and odd). A
captured word is read, added and written back in one clk_core cycle. The sum of
index ``m`` goes to ``halfband3`` once every lane that contributes at ``m``
has been added, saturated to 18 bits. A lane contributes at ``m`` when ``m``
lies in its window ``[4 * S_on, 4 * S_off)`` from its enable and disable. Lanes
outside their window count as zero, so a lane that joins while others run
changes nothing before ``4 * S_on``.

Above two lanes the combiner registers the granted word once more
(``gen_carry``) before the accumulators, because the lane select is wider and
the capture rows stand farther from the accumulators. The release of an index
lags a take by two cycles: ``lane_taken`` rises one edge after the lane's next
index moves, ``release_ok`` one edge after that, and the release reads the
sum in the cycle that follows. A carried addend therefore reaches its sum at
exactly the edge before the release reads it. The sums, the release cycle, the
index window and ``hand_next_index`` are the same as at two lanes, and so is
the latency to the East port. Two lanes leave one cycle to spare on this
path, and more lanes leave none. At two lanes the word goes straight to the
accumulators (``gen_direct``), and the netlist of ``duc`` is that of release
1.0.

East port
---------

``halfband3`` writes the two outputs of each antenna for one combiner index as
one 64-bit word of that antenna's output buffer (``z[2m]`` in bits 31:0). The
four buffers are written together. ``jesd_tx`` starts once the buffers hold 32
words after a reset or flush, and then presents one sample of every antenna on
each clk_jesd cycle with ``jesd_valid`` high. Antenna ``a`` is in
``jesd_data[32a+31:32a]``, 16-bit I above 16-bit Q. If the buffers run empty,
``jesd_valid`` is low for that cycle and the sample is sent on the next. The
pipeline has a maximum rate well above the port's, so in steady state
``jesd_valid`` is high on every cycle.

Register ring
-------------

The register ring runs on clk_ring with 8 data bits and a frame bit.
``ring_in_frame`` is high for exactly seven cycles per frame: a command byte,
the address (high byte first) and four data bytes (most significant first).
Every byte, framed or not, leaves on ``ring_out_data`` and ``ring_out_frame``
16 clk_ring cycles after it arrived. The node changes only the frames that it
executes:

========  =======================================================
command   action
========  =======================================================
0x01      write the 32-bit data to the address
0x02      read the address; the data bytes leave with its contents
other     forwarded unchanged
========  =======================================================

The command byte of an executed frame leaves with bit 7 set when it was
accepted and bit 6 set when it was refused (an address with no register or
table, or a command that arrived while the previous one was still in its
clock-domain handshake). A write is accepted when the handshake is idle as
its last data byte arrives, and an accepted write always completes. A read is
refused if its data has not returned when its command byte leaves. Frames that
start at least 16 clk_ring cycles apart are never refused. A refused write
changes nothing and a refused read returns zero. Writes to read-only registers
are accepted and ignored.

Writes and reads cross to clk_div4 through a four-phase request and
acknowledge handshake. The ring-side address and data registers have no reset,
so a ring reset during a write never writes other data. A write that clk_div4
has taken completes, and one that it has not taken is dropped.

Register map
------------

Addresses count 32-bit registers.

==============  ====================  ===  =========================================
address         name                  ac   content
==============  ====================  ===  =========================================
0x0000          ``DUC_ID``            RO   0xD0C1_0000 plus ``NUM_LANES``
0x0001          ``FRAME_TIMER``       RO   ``frame_timer`` when the read is taken
0x0003          ``FH_ABSENT_DROPS``   RO   words for absent lanes or kind 3, 16 bits
0x0010+16l      ``LANE_CTRL``         RW   bit 0 enable, bit 1 GSM (0 OFDM)
0x0011+16l      ``LANE_SWITCH``       RW   switch index ``S``
0x0012+16l+a    ``STREAM_FREQ``       RW   OFDM frequency word of stream ``a``
0x0016+16l      ``UNDERFLOWS``        RO   OFDM underflows of the lane, 16 bits
0x0017+16l      ``DROPPED_WORDS``     RO   fronthaul words dropped, 16 bits
0x0018+16l      ``LATE_DESCRIPTORS``  RO   late descriptors dropped, 16 bits
0x0019+16l      ``LANE_STATUS``       RO   bit 0 contributing, bit 1 in lane reset,
                                           bit 2 late start
==============  ====================  ===  =========================================

Counters wrap at 16 bits and clear on rst_core_n alone, so a fronthaul reset
leaves them unchanged. A read returns the count before an increment in the
same cycle. ``l`` is the lane number.

Tables
------

==================  ===================================  =====================
table               address                              entry
==================  ===================================  =====================
main pulse, lane l  0x1000+0x400l + 2e (low), +2e+1      64 bits, ``e`` < 256
second pulse        0x1200+0x400l + e                    32 bits
hop list            0x1300+0x400l + 64a + h              32 bits
all lanes           0x2C00 to 0x2FFF, as one lane        write only
rising ramp         0x3000 + w                           32 bits
falling ramp        0x3100 + w                           32 bits
==================  ===================================  =====================

A write to the low half of a main-pulse entry is held in the node and goes to
the table with the write of the high half. Writes to the all-lanes window go
to every lane's table at once and read back as zero. A table access takes a
free read cycle of its table. A lane table has a free cycle within 16 clk_div4
cycles, and the ramp tables within ``4 * NUM_LANES + 1``, so every ring access
ends within the 12 clk_ring cycles that a read is given. Tables keep their
contents through every reset.

Clocks
------

=========  ==============  ===========  =========================================
clock      source          period (ps)  units
=========  ==============  ===========  =========================================
clk_core   port, chip PLL  740.7        ``combiner``, ``halfband3``, output buffer
                                        write
clk_div2   gate on         1,481.5      ``halfband2``, ``nco_mixer``, lane handoff
           clk_core
clk_div4   gate on         2,963.0      input buffer read, tables, ``gmsk_synth``,
           clk_core                     ``burst_ramp``, ``halfband1``,
                                        ``frame_timer``, register write side
clk_fh     port            2,560.0      ``fh_deframer``, input buffer write
clk_jesd   port            4,069.0      output buffer read, ``jesd_tx``
clk_ring   port            10,000.0     ``ring_node``
=========  ==============  ===========  =========================================

The divided clocks are made by clock gates on clk_core, so every divided edge
is a clk_core rising edge and there is no race between clk_core and divided
registers in simulation. A two-bit counter ``phase`` on clk_core drives the
gate enables. The clk_div2 gate is enabled while ``phase`` is 1 or 3, and the
clk_div4 gate while ``phase`` is 3, so clk_div2 rises on the clk_core edges
that leave ``phase`` at 2 and 0, and clk_div4 on those that leave it at 0.
clk_core itself passes through a gate of the same cell whose enable register
resets to 1, so the three branches start alike. In scan mode all three gates
are open.

Crossings among clk_core, clk_div2 and clk_div4, ready returns included, are
single-cycle timed paths with no synchronizer and no multicycle exception. The
asynchronous crossings are the input buffers (clk_fh to clk_div4), the output
buffers (clk_core to clk_jesd) and the ring (clk_ring to clk_div4), each
through Gray-coded pointers or a handshake behind the ``sync_bit`` wrapper.

Resets
------

Each port clock has an active-low reset, asserted asynchronously and released
through a two-stage ``reset_sync`` in its domain. Every other register has a
synchronous reset or none, so that it can become a scan flop.

==============  =========  ==============================================
reset           minimum    what it clears
==============  =========  ==============================================
``rst_core_n``  10 ns      clk_core, clk_div2, clk_div4, the divider, the
                           clk_fh and clk_jesd sides of both buffers, and
                           the deframer's drop counts
``rst_fh_n``    6 ns       clk_fh logic but the drop counts, then both
                           sides of every input region by a flush
``rst_jesd_n``  10 ns      clk_jesd logic, then both sides of the output
                           buffers by a flush
``rst_ring_n``  20 ns      ``ring_node``; the clk_div4 registers keep their
                           values
==============  =========  ==============================================

Core reset. While rst_core_n is low the divider holds ``phase`` at 0, so the
divided clocks stop. After release the clk_core ``reset_sync`` ends after two
clk_core edges, the divider starts, and a sequencer holds the synchronous
resets of all three core-derived domains, with every lane gate open, for 16
clk_core cycles (four clk_div4 and eight clk_div2 pulses). The clk_div4 and
clk_div2 resets are released together on a clk_div4 edge, and the clk_core
reset four clk_core cycles later, so the combiner is last. The first clk_div4
pulse after release is on the fourth clk_core edge after the ``reset_sync``
output rises, and this is the declared phase.

Fronthaul reset. rst_fh_n, or rst_core_n, clears ``fh_ready`` at once and
resets the clk_fh domain. The deframer's flush request resets to 1, so it
stands from the reset on and every lane's clk_div4 side stops reading, clears
its read pointers and sample debts and acknowledges while the reset is still
low. The clk_fh side keeps its write pointers through the reset and clears
them only while the acknowledgement stands, so the read side never sees them
fall before it has stopped. After release the deframer drops the request once
every lane has acknowledged, and the read side holds the flush three more
clk_div4 cycles, until the cleared write pointers have crossed, before it
drops the acknowledgement. ``fh_ready`` rises only after the acknowledgement
has come and gone. Words in the input buffers at the reset are lost. The
deframer's drop counts are cleared by rst_core_n alone, through a reset
synchronizer of their own on clk_fh, so a word dropped just before a
fronthaul reset is still counted.

East reset. rst_jesd_n, or rst_core_n, clears ``jesd_valid`` at once and
resets the clk_jesd domain. After release it requests a flush from the
clk_core side, which empties the output buffers, holds ``halfband3`` until the
flush ends and acknowledges. The samples in the buffers are lost, so the East
stream resumes at a later index with no other change.

Ring reset. rst_ring_n resets the ring node alone. A pending handshake ends as
described for the register ring.

Scan
----

Mode ``func`` is the mission mode. Mode ``shift`` runs every port clock at
200 MHz with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` opens the
divider gates, so clk_div2 and clk_div4 are clk_core, and releases every
synchronous reset. ``scan_en`` opens the lane gates. ``scan_mode`` is static
and held by case analysis in both modes, and the ``shift`` constraints time
``scan_en`` from the scan ports' 1.0 ns budget on clk_core. There are 16
chains, each on one port clock: 13 on the clk_core family and one each on
clk_fh, clk_jesd and clk_ring. The ``reset_sync`` flops, the two port flops cleared by reset
(``fh_ready``, ``jesd_valid``) and the first stage of every synchronizer stay
out of the chains.

Memories
--------

===================  ===================  ============  ========  =======  ==================
memory               macro                size (um)     per lane  2 lanes  clocks
===================  ===================  ============  ========  =======  ==================
main pulse 256x64    fakeram_256x64       16.72 x 42.0  1         2        clk_div4
second pulse 256x32  fakeram7_256x32      8.36 x 42.0   1         2        clk_div4
hop lists 256x32     fakeram7_256x32      8.36 x 42.0   1         2        clk_div4
burst queue 64x256   fakeram7_64x256      33.25 x 46.8  1         2        clk_div4
input buffer 128x64  fakeregfile_128x64   8.36 x 33.6   2         4        clk_fh, clk_div4
output buffer 64x64  fakeregfile_64x64    8.36 x 28.0             4        clk_core, clk_jesd
ramp tables 256x32   fakeram7_256x32      8.36 x 42.0             2        clk_div4
total                                                   6         18
===================  ===================  ============  ========  =======  ==================

The output buffers and the ramp tables are shared by all lanes, so the block
holds ``6 * NUM_LANES + 6`` macros: 18 at two lanes, as in the layout of run
signoff-3, and 30 at four.

Every memory stands behind a wrapper (``sram_sp``, ``sram_1r1w``) with a
simulation model of the project's own. Reads are synchronous: the data is on
the output after the clock edge that takes the address. All macros have a
typical-only timing view, so their timing is derated by 10% and every figure
that rests on them is an estimate.

The layout takes the kit's views of every macro but one. The kit's
fakeregfile_128x64 view leaves M4 open for 0.1 um inside its pin edge, where
its supply strips begin 24 nm beyond the pins, so wires to its pins would
meet the strips. The layout uses a copy whose M4 obstruction reaches the pin
edge, as the kit's fakeram views do, with pins, supplies and size unchanged
(``flow/abstracts.sh``). A routing obstruction drawn over the gap in the
floorplan is no substitute, because the router still puts its pin wires
there (run ibuf-1).

Size and lane count
-------------------

The lane count is the one whose synthesized cell count comes nearest the
planned 80,000 cells. The first synthesis gave 80,029 cells at two lanes,
134,196 at three and 159,400 at four, because a lane needs about 33,000 cells
(the halfband delay lines, the mixer pipeline and the handoff rows hold most
of its 7,800 registers). ``NUM_LANES`` therefore defaults to 2, which gives 18
macros: six a lane, four output buffers and two ramp tables. Four lanes give
the 30 macros of the full product and build and simulate, but a single-level
sign-off run of 160,000 cells does not fit one machine here, so four lanes
are built as the two-level ``duc4`` (Four-lane derivative). The RTL and the
testbench work at every count from 2 to 5.

As built at two lanes, the netlist of run signoff-3 has 86,702 synthesized
cells, 20,236 of them registers, and the layout 98,372 placed cells with the
scan flops, buffers and clock tree.

Floorplan
---------

The outline is a rectangle at 1.2:1, long side east-west, sized by the
floorplan script for 66% starting utilization of cells and macros. The
script counts the standard cells after the scan swap and the macros once.
Note that the synthesis area includes the macros, so it must not be added to
them.

=============================  ======================  =========
figure                         value                   run
=============================  ======================  =========
standard cells after the swap  14,118 um2              signoff-3
macros, 18                     8,683 um2               signoff-3
starting utilization           65.9%                   signoff-3
core                           203.85 x 169.83 um      signoff-3
die, with a 1.08 um margin     206.01 x 171.99 um      signoff-3
utilization of the final       68.8%                   signoff-3
layout
=============================  ======================  =========

Every fakeram has its pins on its left edge on M4 and blocks M1
to M4, so a macro is placed R0 or MY with its pins facing the logic that
drives it, and signals cross over macros on M5 to M7.

Lanes are horizontal bands, lane 0 at the north, running with the data from
west to east. A lane's two input buffers stand back to back at the west end of
its band, near the fronthaul pins. Its pulse tables, hop list and burst queue
stand in the band beside ``gmsk_synth``, and the burst queues of neighbouring
lanes are staggered along x. The band ends in the lane's handoff register,
which is placed at the combiner's edge so that the clk_div2 to clk_core path
stays short. A column at the east edge holds ``combiner``, ``halfband3``, the
four output buffers against the east edge with pins facing west, and
``jesd_tx``. The ramp tables stand at mid-height in the middle of the die.
``ring_node`` sits at the south edge.

Every port is registered at the block edge, and the buffer that placement
puts on each signal port stands beside its pin. A timing model lumps the wire
from a pin to its first cell into the pin's capacitance, so a port buffer
that placement pulls towards its loads makes the model read the port faster
than the block. A ``scan_in`` buffer 109 um from its pin read 4.3 ps faster
at SS (run signoff-11). The flow therefore places each port buffer next to
its pin after timing-driven placement and holds it there whenever a later
stage legalizes, and the floorplan check holds every port buffer within
30 um of its pin. The same rule applies to the lane and to ``duc4``.

Signals route on M1 to M7. The power grid has M1 rails, straps on M2 to M7 as
the drop requires, and a mesh on M8 and M9 that carries the supply pins. The
mesh has straps 1.6 um wide at a 10.8 um pitch on both layers. For the drop
analysis a single-port macro draws 1.5 mW and a two-clock macro 2.0 mW. At
two lanes the ten single-port and eight two-clock macros draw 31 mW, and at
four lanes the 18 and 12 of them draw 51 mW. The static drop must stay within
3% on each rail. The block's drop counts against the chip's budget, so the
chip top's own drop adds to it. The layout of run signoff-3 drops 1.47% on
VDD and 1.50% on VSS, which are estimates because the macro currents are
assumed.

Clock tree
----------

The tree is built from clk_core's pin, which the floorplan script places on
the M5 track nearest the middle of the south edge. The clk_div2 and clk_div4
branches fill both lane bands from the west edge to the combiner column, and
the clk_core branch serves that column at the east edge, so a root on the
centre line keeps the longest runs of the two divided branches equal and puts
the clk_core branch no farther away than they are. The floorplan check holds
the pin's centre within 0.5 um of the die's centre line.

The three level-1 gates (``u_gate_core``, ``u_gate_div2``, ``u_gate_div4``)
stand together at the root, followed by the level-2 gates of the same cell:
the always-on gates of the clk_core branch and of the ungated clk_div4 branch,
and the lane gates at the root of each lane's data-path branches. The
always-on gates' enable registers reset to 1 and are held with set_dont_touch,
because synthesis removes an always-enabled gate and the timer passes no edge
through a gate whose enable is tied high. For the same reason the flow's SDC
leaves ``scan_mode`` and ``scan_en`` free, and only the sign-off mode SDCs set
them by case analysis.

Each macro clock pin is driven by a buffer of its own, placed in front of the
pin and fed from its domain's clock net before the tree is built. The tree
builder balances the time behind that buffer, so a macro is a sink of its
domain like a register, and it counts in the domain's skew, insertion and
arrival window.

Every register and macro clock pin of the three core-derived clocks must
arrive within 299 ps plus or minus 15 ps. The target is the middle of the
tree of run skew-2 (sinks between 288.6 and 309.2 ps), and it is bounded by
the derated skew of two sinks at the ends of the window.

The tree builder has no target arrival, and its estimate of the clock wires
differs from the extraction by branch. On the layout of the flush fix it
placed the family 20 to 28 ps earlier than it estimated, the clk_core branch
most, so the sinks spread over 30.4 ps around 282 ps. The ECO stage therefore
balances the family on the extracted routing at SS, measured as the clock
report measures it (``flow/clock_balance.tcl``): it sizes the first buffer
below each level-2 gate, the macro clock buffers and the leaf buffers of the
earliest and latest sinks, keeping each size that makes the spread smaller,
and then moves the whole family by the threshold-voltage flavours of the
buffers between the clk_core port and the first branching, which every sink
shares. Each mix of flavours is timed, and the one that brings the earliest
and latest sinks nearest 299 ps stays. Zero to three buffers after the
clk_core port follow only if the family still stands early. A buffer after
a branch gate would move that branch by about 20 ps, more than the branches
lie apart, so sizing and flavours are the finer steps. Sizing for the least
spread alone left the middle at 307.8 ps on the layout of the synthesizer's
fix, with four output-buffer write clocks above the window (run
signoff-9). The sinks of the divider and the reset sequencer,
which hang on the root, set the floor of the spread. With
the late derate of 5% on the launch's path and the early derate on the
capture's, from the node where the two paths part, that skew is at most

  30 ps + 0.05 x (314 ps + 284 ps) - 0.10 x t_part = 59.9 ps - 0.10 x t_part,

where ``t_part`` is the clock's arrival at that node. This stays inside the 60 ps skew limit even for the divided-domain crossings,
whose paths part at the clk_core port (``t_part`` = 0). Inside one domain the
paths part no earlier than the domain's level-1 gate. The latest sink with
the late derate is at 330 ps, against the 380 ps insertion limit of clk_core
and the 450 ps of the divided clocks. A later target would cost clock buffers
and power and gain nothing, because every limit already holds.

The clock report (``make check-clocks``) measures insertion and skew on the
routed layout at SS with extracted parasitics. For each domain it gives the
skew without derate and with the 5% derate after common path pessimism
removal, judges both against 60 ps and the derated insertion against the
limits, and fails every core-derived sink outside the window.

Timing budget
-------------

A clk_core cycle is 740.7 ps. Setup uncertainty takes 22.3 ps, the arrival
window 30 ps between branches, 5% derating about 60 ps on the unshared clock
paths and the data path, and a scan flop's clock-to-output and setup about
100 ps. That leaves about 520 ps of logic, near 21 gate levels at SS, and
every clk_core stage is pipelined to it. The lane word is captured in a
clk_core register at the combiner's edge before the select and the adder, so
the crossing carries no logic, and the accumulator loop has one adder and one
select. clk_div2 paths get 1,481.5 ps and clk_div4 paths 2,963 ps, which
covers the macros' 240 ps read access after the 10% derate. SLVT cells are
used only on paths that need them, at most 32% of cells, with LVT for
registers and the clock tree, except the few clock buffers whose flavour the
ECO's clock balance picks.

The layout of run signoff-3 meets the budget with +60.4 ps of setup slack at
SS in mission mode, and SLVT cells are 4.4% of its cells. The slack of a path
through a macro is an estimate.

Four-lane derivative
--------------------

The derivative ``duc4`` carries four lanes and the 30 macros of the full
product. It is built in two levels: the lane is hardened once as its own
block and placed four times, and the top holds everything else. ``duc4``
(``rtl/duc4.v``) wraps ``duc`` as ``u_duc`` at ``NUM_LANES = 4``, so its
ports, clocks and behaviour are those of ``duc``, and its four lanes are
the copies ``u_duc.gen_lane[0..3].u_lane`` of the hardened block. ``duc``
itself stays as released.

=========  ==========  =======================================================
level      top module  contents
=========  ==========  =======================================================
``lane``   ``lane``    one carrier lane: lane control, input buffers, burst
                       queue, ``gmsk_synth``, ``burst_ramp``, ``lane_dsp`` and
                       the handoff, with six macros (two fakeregfile_128x64
                       input buffers, the fakeram_256x64 main-pulse table, two
                       fakeram7_256x32 for the second-pulse table and the hop
                       list, and the fakeram7_64x256 burst queue)
``duc4``   ``duc4``    ``fh_deframer``, ``ring_node`` and the register access,
                       ``frame_timer``, ``clock_reset``, the ramp tables (two
                       fakeram7_256x32), ``combiner``, ``halfband3``, the
                       output buffers (four fakeregfile_64x64), ``jesd_tx``
                       and the four hardened lanes
=========  ==========  =======================================================

The lane has no parameter, so one layout serves every copy. The core reset
reaches it only through ``rst_div4_sn`` and ``rst_div2_sn``, and
``clock_reset`` opens its gates during that reset. It carries the scan ports
``scan_mode``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``, which the
RTL ties off as in ``duc`` and the layout flow stitches.

The lane hands the top its abstract, its GDS, timing models for both modes at
SS, TT and FF, its netlist and its SS parasitics. The top's layout and
sign-off read the abstract, GDS and models, and the flat timing of ``duc4``
reads the netlist and parasitics. The timing models of ``duc4`` are written
from that flat timing too, because a lane model lumps the top's wire at an
output pin and reads paths that leave by a pin with a long wire inside the
lane better than the layout does.

Lane boundary
~~~~~~~~~~~~~

The lanes stand one above the other, so every lane pin is on the west or the
east edge. A pin on the north or south edge would face the neighbouring copy
and could not be reached. The west edge faces the deframer and carries only
the fronthaul pins, ``clk_fh``, ``rst_fh_sn`` and the clk_fh scan chain. Every
other pin is on the east edge, which faces the core-family registers of the
top: the frame timer, ramp, register access, combiner, reset and core-family
scan pins, and the three clock ports, which stand on M4 at the middle of the
edge. The pins lie on M4 and M6, three M4 or two M6 tracks apart.

The budgets are maximum outside delays in mission mode, counted from the
clock's mean arrival at the lane's registers. Every minimum delay is 0, and
in shift mode every port but the static ``scan_mode`` has 1,000 ps against
the 5,000 ps scan clock. Every outside delay carries the 30 ps clock window
between the top's sinks and the lane's, because one lane layout must meet the
latest of them (``constraints/lane/ports.sdc``). In the clock column,
lane_div4 is the clk_lane_div4 clock of the gated branch, and "chain end"
means the clock of the register at that end of the scan chain (Lane clock
context).

=====================================  ====  ====  ==========  ===============
lane ports                             dir   edge  clock       outside delay
                                                               (ps)
=====================================  ====  ====  ==========  ===============
``fh_write``, ``fh_stream``,           in    west  clk_fh      1,054
``fh_second``, ``fh_advance``,
``fh_data``, ``fh_flush_request``,
``rst_fh_sn``
``fh_region_free``, ``fh_lane_open``,  out   west  clk_fh      1,054
``fh_lane_gsm``, ``fh_flush_ack``
``frame_timer``                        in    east  clk_div4    230
``index_go``                           in    east  clk_div4    1,230
``lane_ready``                         out   east  clk_div4    1,944.1
``ramp_valid``, ``ramp_stream``,       in    east  lane_div4   1,215.2
``ramp_rise_word``,
``ramp_fall_word``
``cfg_request``, ``cfg_write``,        in    east  clk_div4    1,215.2
``cfg_table``, ``cfg_address``,
``cfg_write_data``
``ramp_rise_address``,                 out   east  lane_div4   1,215.2
``ramp_fall_address``
``cfg_ack``, ``cfg_read_data``,        out   east  clk_div4    1,215.2
``lane_gate_enable``
``combiner_index``                     in    east  clk_div4    2,393
``window_start``, ``window_end``,      out   east  clk_div4    2,622.65
``window_end_valid``,
``window_active``
``hand_next_index``                    in    east  clk_div2    911.5
``hand_valid``, ``hand_index``,        out   east  clk_div2    1,141.15
``hand_data``
``rst_div4_sn``                        in    east  clk_div4    2,493
``rst_div2_sn``                        in    east  clk_div2    1,011.5
``scan_in[2:0]``                       in    east  chain end   2,393
``scan_out[2:0]``                      out   east  chain end   2,622.65
``scan_in[3]``                         in    west  clk_fh      100
``scan_out[3]``                        out   west  clk_fh      100
``scan_mode``                          in    east  static
``scan_en``                            in    east  clk_div4    shift mode only
``clk_div4_free``                      in    east  clk_div4
``clk_lane_div4``                      in    east  lane_div4
``clk_lane_div2``                      in    east  clk_div2
``clk_fh``                             in    west  clk_fh
=====================================  ====  ====  ==========  ===============

The fronthaul pins keep 40% of the clk_fh period outside the lane, and the
ramp and ring pins 40% of the clk_div4 period. The pins that face the
combiner, the reset sequencer and duc4's core-family scan ports meet clk_core
registers or ports of the top, so their paths have one clk_core cycle of
740.7 ps, although the lane's SDC times them against the divided clock. Their
outside delays are the divided period less the lane's share of that cycle,
plus the window:

========================  ============  ===========
pins                      lane's share  top's share
========================  ============  ===========
inputs from the combiner  570 ps        170.7 ps
core resets               470 ps        270.7 ps
outputs to the combiner   340.35 ps     400.35 ps
========================  ============  ===========

The combiner's registers face the lane's east edge, which is why its inputs
leave the lane the larger share. The core resets reach every register of the
lane, about 8,000 of them through a tree of inverters, and the first lane
built against its clock context missed 420 ps by 3 to 6 ps there (run lane-4),
so they keep 470 ps.

Some lane ports have logic between the pin and the register, because the
released RTL of ``duc`` keeps them so. Their budgets must cover that logic:

=====================  ==========================================  ===================
port                   logic                                       lane's budget
=====================  ==========================================  ===================
``frame_timer``        window compare to ``lane_ready``            700 ps to
                                                                   ``lane_ready``
``lane_ready``         from ``frame_timer`` and the lane's         see the loop
                       window registers
``index_go``           32-bit index add and compare into the       1,644.1 ps
                       control registers
``hand_next_index``    the handoff's comparator                    570 ps
``ramp_rise_address``  position select                             1,215.2 ps outside
``ramp_fall_address``
``fh_region_free``     free-word count of each region              1,054 ps outside
``fh_lane_open``       passes ``fh_flush_request`` straight        1,054 ps outside
                       through                                     on each side
=====================  ==========================================  ===================

Every other port is registered at the lane's edge. These are the budgets to
which the lane is closed. The flat timing of ``duc4``, lanes and top together,
judges them (``make check-duc4-flat-timing``).

Lockstep loop
~~~~~~~~~~~~~

The frame timer's lockstep loop is the one path that passes through two
lanes in one cycle. It leaves the top's ``frame_timer`` register, passes one
lane's window compare to ``lane_ready``, the top's AND of the four
``lane_ready`` outputs to ``index_go``, and every lane's index add and compare
into its control registers, all in one clk_div4 cycle of 2,963 ps. The
budgets of ``frame_timer``, ``lane_ready`` and ``index_go`` are derived
together, so that the two lane cones, the top's logic and the wires fit the
cycle less the 88.9 ps of uncertainty and the 30 ps window:

========================================  ==========  ==========================
part of the loop                          budget      measured, flat at the
                                                      clock tree (SS, 5% OCV)
========================================  ==========  ==========================
top, register to the lanes' pins          200 ps      112 to 176 ps after a
                                                      110 ps clock-to-output
lane, ``frame_timer`` to ``lane_ready``   700 ps      655 ps
top, ``lane_ready`` to ``index_go``       300 ps      222 to 250 ps
lane, ``index_go`` to its registers       1,644.1 ps  the rest, slack +171 ps
uncertainty and window                    118.9 ps
========================================  ==========  ==========================

The top's first part takes more than its 200 ps once the clock-to-output is
counted, 43 ps over, which the compare and the return leave free. The loop
met timing with 171 ps to spare at SS on the layout of run duc4-3, so the
registered ``lane_ready`` that would remove the path through two lanes was not
needed. ``frame_timer`` stands in the east column at the middle of the lane
stack, beside the lanes' ``lane_ready`` and ``index_go`` pins.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The first synthesis of both levels was timing-driven, and ``make
lane-synth`` and ``make duc4-synth`` repeat it. The top was synthesized with
the lanes as black boxes, so its figures are its own logic alone.

============================  ======  =========  ============  ============  =======
level                         cells   registers  area with     macro area    planned
                                                 macros (um2)  (um2)         cells
============================  ======  =========  ============  ============  =======
``lane``                      35,129  7,957      8,599         3,522         33,000
``duc4``, lanes as black box  18,149  5,079      4,361         1,638         27,000
============================  ======  =========  ============  ============  =======

The floorplan scripts of both levels derive the outline from the netlists
after the scan swap and print every figure of the last column, which is the
outline that is built (run duc4-3). The figures in this section must match
those prints.

=========================  ===========================================  =====================
figure                     rule                                         floorplan
=========================  ===========================================  =====================
lane, cells after the      from the lane's netlist                      5,713.2 um2
swap
lane, cells and macros     cells + 3,522.4                              9,235.6 um2
top, cells after the swap  from the top's netlist                       3,102.7 um2
top, cells and macros      cells + 1,638.6                              4,741.3 um2
all levels                 4 lanes + top                                41,683.3 um2
core                       66%, 1.2:1, even rows, whole sites           275.454 x 229.500 um
                                                                        (850 rows)
die                        core + 1.08 um on every side                 277.614 x 231.660 um
                                                                        (64,312 um2)
starting utilization       all levels / core                            65.9%
lane core                  72%, 200 rows (54.0 um), whole sites         237.546 um wide
lane outline               core + 1.08 um east and west                 239.706 x 54.0 um
lane utilization           lane / outline                               71.3%
lane pitch                 least common step of M4 and M6 above 54 um   54.144 um
width beside the lanes     core width - lane width                      35.748 um
west column                fronthaul nets / half the M3, M5 and M7      7.722 um
                           tracks (247 nets, 64.2 tracks per um)
east column                the rest                                     28.026 um
south strip                core height - 4 lane pitches                 13.5 um (50 rows)
=========================  ===========================================  =====================

The die of ``duc4`` is a rectangle at 1.2:1, long side east-west, at 66%
starting utilization of every cell and macro of both levels, within the
outline goal of 64,700 um2. The lanes are filled more densely than the
channels around them, at 72% of the lane's core, each a band of 200 rows
stacked from lane 0 at the north edge and running with the data from west to
east. Every lane is placed R0.

The lanes do not abut. A lane is 54.0 um tall, a whole number of M4 pitches
(48 nm) but not of M6 pitches (64 nm), so abutted copies would put the M6
pins of three lanes between the top's M6 tracks, where the router cannot
reach them. The lanes therefore stand at a pitch of 54.144 um, 1,128 M4 and
846 M6 pitches, 144 nm apart with their edge rails apart. Each gap carries a
placement blockage and routing blockages on M1 to M7 across the lane's width.

The top's own cells and macros stand in a U around the lanes:

* The west column holds ``fh_deframer`` on clk_fh alone. Its width is set by
  the fronthaul nets that run up and down it to the lanes' west pins.
* The south strip holds ``ring_node`` and the signals between the columns.
* The east column holds every core-family register of the top: the clock
  root, the dividers, the lane gates and the core reset synchronizers at the
  middle of the lane stack, ``frame_timer``, the clk_div4 side of the
  register access, one capture row for each lane beside its east edge,
  ``combiner``, ``halfband3`` and ``jesd_tx``. Its memories stand at the east
  edge with their pins facing west: from the middle of the stack outwards a
  ramp table and the output buffers of two antennas on either side of a 4 um
  gap, where ``clk_core`` enters.

The placement keeps the core-family and clk_jesd registers of the top in the
east column, and the clk_fh registers in the west column, with fences that
also take the logic cones feeding them, their memories, the lanes' pins on
their side and their ports. The fences hold through both global placements.
The east column then holds about 90% of the top's cells at 78% of its rows,
so it is placed at a density of 0.85.

The legalizer moves cells by up to 3 um at every stage, and without a fence
it once moved a register of the register access from the column's west edge
into the south strip. From the repair after placement on, every
legalization therefore holds the east column as a placement region of the
core-family registers and of every cell that stands in it
(``flow/duc4/regions.tcl``). The region stands only while the legalizer
runs, because with it in the database the tree builder placed the top's
tree 100 to 270 ps later.

The lanes route on M1 to M7, and their abstract blocks all seven layers, so
no top signal crosses a lane. The floorplan check of both levels and the flat
utilization of ``duc4`` hold this plan (``make check-duc4-floorplan``,
``make check-duc4-utilization``).

Clocks across the levels
~~~~~~~~~~~~~~~~~~~~~~~~

The lane's SDC names four clocks at its ports: clk_div4 on
``clk_div4_free``, clk_lane_div4 on ``clk_lane_div4``, clk_div2 on
``clk_lane_div2``, and clk_fh on ``clk_fh``. Each core-family port has a
clock of its own because the top delivers each by a branch of its own, and
so each port of the timing models carries minimum and maximum
clock-tree-path arcs at every corner.

The lane's tree runs from its three ports at the middle of the east edge to
every core-family sink, macro clock pins included. It is built from SLVT
buffers, and its upper nets route on M6 and M7, which have about 40% less
resistance than M5. A tree of LVT buffers on M2 to M7 took 209 to 221 ps.
Each clock port drives one buffer beside its pin, which drives the root of
that port's tree, because the top reads the edge at a lane pin through the
lane's model, and the model lumps the wire to the first cell into the pin.

The lane's insertion is counted from the pin, without the port driver, as
the model's clock-tree arcs count it. The top delivers a lane at the
window's 300 ps less that insertion, and the top cannot deliver lanes 0 and
3 much sooner than 130 ps, so the lane takes as much of its 180 ps as leaves
the far lanes inside the window. The tree stage balances the three branches
to the latest of them or to 177 ps on the estimated wires, which the routed
tree undercuts by 3 to 13 ps. On the routed lane the buffers between each
port and its tree are sized to bring that port's middle to 171 ps, or to
the lowest middle that it can reach, and their flavours are trimmed once the
routes are final. The top delivers a lane's three ports at the mean of their
middles, so a port that cannot come down to 171 ps arrives a few ps later
than the others in every lane. On the routed lane of run lane-6 the sinks
arrive 166.1 to 177.8 ps after the pins at SS, with middles of 172.0 ps
(``clk_div4_free``), 173.9 ps (``clk_lane_div4``, whose one buffer cannot
go faster) and 171.5 ps (``clk_lane_div2``).

The top delivers the lanes' clocks first. ``clk_core`` enters on the east
edge at the middle of the lane stack, and every gate stands beside the pin at
the west side of the east column, as one SLVT cell (ICGx4). Each lane clock
port is driven by a branch of its own, a buffer beside its gate, and the
twelve branches are matched at the root to the latest lane sink, at the
lane's middle insertion at the slew that the pin sees. The top's own trees
are then delayed ahead of their roots to meet the lanes' sinks, and the
divider and reset registers on ``clk_core`` itself by a chain of their own.
The tree builder puts gates at the leaves of the tree that it grows for those
registers, so the gates are joined to the pin's own net after the tree is
built. The top's chains go in before the lanes' branches are matched,
because they take their trees' load off the gates whose outputs also feed
lane pins.

The routed layout's ECO brings the sinks behind every chain to 300 ps on the
extracted wires, with the lane's SS arcs, in steps of falling size
(``flow/duc4/clock_balance.tcl``). A lane branch is measured at its lane's
middle insertion, a top tree at the middle of its earliest and latest
sinks. A delay buffer moves a chain by about 20 ps, so one is taken out when
the chain without it, with the room of its sizes and flavours, comes nearer
the target than the whole chain can. The chain's cells are then sized,
which moves it by a few ps and changes its wires. Two more passes on the
ECO's own routes take out a buffer where the flavours alone could not bring
a chain back, and size again, because each round of routes moves the
arrivals by up to 11 ps. Once the routes are final, the top's trees are
narrowed by the flavours of the buffers above their earliest and latest
sinks, and every mix of the three threshold-voltage flavours over a chain's
delay buffers and, for a lane branch, its own buffer is timed, and the mix
nearest the target stays. The flavours share a footprint, so these swaps
move a cell's delay by 3 to 9 ps without changing a wire, and the arrivals
are those of the extraction. A last repair mends any path that the swaps
broke. Whole buffers and sizes alone left the twelve branches between
290.8 and 312.3 ps (run duc4-4).

Targets at SS: every core-family sink of both levels in 300 +/- 15 ps, the
lane's insertion at most 180 ps on every core-family port with at most 15 ps
of spread at each, and every lane port delivered within 120 ps of the
``clk_core`` pin. Skew within each domain, crossing skew (derated after CPPR
as well as without) and insertion hold the limits of ``duc``: 60 ps of skew in
each domain, 60 ps between launch and capture clocks on every divided-domain
crossing, and 380 ps of insertion on clk_core and 450 ps on the divided
clocks. Skew, insertion and crossing skew are measured on the flat layout,
lanes and top together, because neither level alone sees both ends of a
crossing.

Lane clock context
~~~~~~~~~~~~~~~~~~

The lane is closed against the clocks that the top delivers to it, not
against ideal ports. In ``duc4`` a lane's three core-family ports are fed
from the top's own gates, which hang on the ``clk_core`` pin's net, so a path
between two of those ports inside a lane has launch and capture clocks that
part at the top's root. The 5% derate then acts on the whole delivery, about
115 to 145 ps at SS, on each side, the early and late slews of the branches
differ, and the top delivers a lane's three ports up to 17 ps apart, because
it matches each branch to the lane's own insertion of that port. The lane
alone, with ideal ports, saw none of this, and the first flat layout missed
hold by 2.9 ps at FF on paths from ``clk_div4_free`` to ``clk_lane_div2``
registers inside lanes 0 and 3 (run diag-1).

The lane's constraints carry that context as inter-clock uncertainty between
its three core-family clocks, on top of the capture clock's own uncertainty
(3% of its period for setup, 8 ps for hold). For each pair of ports, the
figure is the largest over the four lanes of the launch port's late arrival
less the capture port's early arrival (setup) or the capture port's late
arrival less the launch port's early arrival (hold), measured from the
``clk_core`` pin on the flat layouts of runs duc4-3 and context-1 and the
first layout of run duc4-4, with the derates of the constraints. Setup takes the SS figures and hold the FF
figures, the corner that sets each check, and each figure carries 5 ps of
room because the top is balanced again on every new lane. Both ``clk_div4``
ports come from the top's divider gate, so their figures leave out what that
gate's own arrival spreads. Paths between registers of one port keep only
the clock's own uncertainty, because their clocks part inside the lane. The
figures stand in ``constraints/lane/context.tcl``:

====================================  ============  ==========
launch to capture                     setup (SS)    hold (FF)
====================================  ============  ==========
clk_div4 to clk_lane_div4             21.7 ps       18.3 ps
clk_div4 to clk_div2                  36.5 ps       27.0 ps
clk_lane_div4 to clk_div4             29.5 ps       16.8 ps
clk_lane_div4 to clk_div2             41.0 ps       19.4 ps
clk_div2 to clk_div4                  44.8 ps       25.8 ps
clk_div2 to clk_lane_div4             31.1 ps       23.5 ps
====================================  ============  ==========

The hold figures come from FF. At SS the same paths lose up to 40 ps, but
their hold slack there is larger by more than that, and the flat timing
checks hold at SS as well. A lane pin counts from the clock of the registers
that it meets inside the lane, so that a port budget is not charged a second
time for what the window between the top's sinks and the lane's already
covers: the ramp table pins from clk_lane_div4 and each core-family scan
pin from the clock of the register at its end of the chain. ``lane_ready``
and ``rst_div4_sn`` meet registers of both clk_div4 branches and count from
clk_div4, so their paths on the gated branch carry the uncertainty between
the two branches as well.

The ports keep the port driver of the constraints, which the sign-off limits
require on every input. With it the lane's first clock buffers see 15 to 29
ps of slew at SS. Behind the top's branches, which reach lanes 0 and 3 over
about 80 um of wire, they see 38 to 62 ps (run context-1). The lane's timing
models carry the port slew in their clock-tree arcs, and the top's tree stage
reads them at each pin's slew, so the slew moves each port's branch as a
whole and the figures above, measured behind it, include it. The flat clock
report holds the top to this context at every corner: each lane's port
arrivals against the figures above, setup figures at SS and hold figures at
FF, and the slew at the lane's first clock cells within 5 to 70 ps.
The ECO's flavour trim of the top's branches keeps no mix that slows a lane
pin's edge past 70 ps. It reads the edge at the pin through the lane's model,
which agrees with the flat report's edge at the first clock cell because
that cell stands beside the pin. On the layouts of run duc4-7 the trim
read every lane pin's edge within 0.8 ps of the flat report, at most
57.0 ps.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The supply mesh of ``duc4`` on M8 and M9 runs over the whole die, lanes
included, and drops onto the lanes' M7 straps, which are the lane's supply
pins. The static drop limit of 3% is shared. The top's grid down to the lanes'
pins takes 1.5%, and the grid inside a lane the other 1.5%, each held by its
level's locked limits. In the lane's drop analysis its macros draw 10 mW
(four single-port macros at 1.5 mW and the two input buffers at 2.0 mW). At
the top the ramp tables and output buffers draw 11 mW, and each lane draws
the power of its own sign-off run.

Scan chains across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has four chains. Chains 0 to 2 run on the core-derived clocks,
which are all clk_core in shift mode, and chain 3 runs on clk_fh. No chain
ends on a synchronizer's first stage. The 16 chains of ``duc4`` run through
the lanes' chains as follows:

==============  ========  ====================================================
top chain       clock     lane chains on the way
==============  ========  ====================================================
``3l + k``      clk_core  chain ``k`` of lane ``l``, for ``k`` = 0 to 2 and
(0 to 11)       family    ``l`` = 0 to 3
12              clk_core  none, top flops only
                family
13              clk_fh    chain 3 of every lane in turn, then the top's
                          clk_fh flops
14              clk_jesd  none
15              clk_ring  none
==============  ========  ====================================================

The RTL of ``duc`` wires each lane's scan inputs as these chains start:
``scan_in[3l+k]`` drives chain ``k`` of lane ``l``, ``scan_in[13]`` drives
chain 3 of lane 0, and each later lane's chain 3 takes the scan output of the
lane before it. Because the lane ties its scan outputs low in RTL, the wires
carry nothing before layout, and ``duc`` synthesizes to the same netlist.
They let the netlist of ``duc4`` be compared with its RTL at the lanes' pins.

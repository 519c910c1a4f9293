Design review
=============

Before design work the plan was reviewed against the requirements alone.
Concrete cases were worked through it, its budgets were recomputed, and each
fault that could be shown was reported with its failing case. Every finding
was checked, and the plan carries its fix. The stage
rates, the fronthaul load, the ramp slots, the GMSK phase step, the word
formats, the macro area and power and the pin counts were recomputed and found
sound. Rows S1 to S5 are a second set of cases from a later reading of the
plan, and rows S6 to S12 come from the closure of the routed block, each with
its status. Rows D1 to D4 come from the review of the four-lane derivative
``duc4``, and rows D5 to D9 from the review of its clock plan after the first
layout.

In the last column, ``test=NAME`` is a run of the testbench, which runs in
CI, and ``make`` targets are the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Lanes come out of reset disabled, with their gates closed throughout
       rst_core_n. A disabled lane's synchronous resets never act, a ring
       write to its table waits for a clock edge that never comes and the
       ring hangs, and its part of a scan chain shifts only if its gate
       happens to be open.
     - serious
     - Tables, the ring write handshake and the enable logic run on the
       ungated clk_div4. The lane gate is open during rst_core_n, during a
       lane reset and while ``scan_en`` is high. Lane enables reset to 0.
     - ``test=tables`` (load and read back a disabled lane after a reset
       with every lane disabled), ``make check-xprop``, ``make check-scan``
       with every lane disabled
   * - R2
     - A clock gate with its enable tied high is removed by synthesis, which
       leaves the divided branches about 74 ps behind clk_core at SS, over
       the 60 ps crossing limit. If it is kept, the timer passes no edge
       through it and every clk_core register is unconstrained. Case
       analysis on ``scan_mode`` does the same to the divider gates.
     - serious
     - The balancing gate's enable comes from a register that resets to 1,
       under set_dont_touch. The flow's SDC leaves ``scan_mode`` and
       ``scan_en`` free, and only the sign-off mode SDCs set them by case
       analysis.
     - CI's flow (no unconstrained endpoint), ``make check-crossings``
   * - R3
     - With five OFDM lanes a 32-word region drains in 4.17 us. A deframer
       that sends one 548-word symbol of one stream at a time drops
       ``fh_ready`` after about 30 words and holds it low for about 67 us,
       while the other 19 regions run empty and play zeros.
     - serious
     - The deframer must send each OFDM word before ``frame_timer`` reaches
       the index of its first sample and no more than 96 indices (24 words)
       before, in any order of words and streams. ``fh_ready`` falls only
       in reset, during a flush, or when an enabled region has fewer than
       four free words. Words for absent or disabled lanes and full regions
       are dropped and counted, descriptors whole.
     - ``test=workload`` (streams at the maximum lead, no underflow),
       ``test=drops``
   * - R4
     - A lane disabled while it holds descriptors and then enabled as OFDM
       plays them as samples. A GSM lane re-enabled after 9.2 ms holds start
       times that have passed and waits for the timer to wrap. A lane that
       joins while others run is added at the combiner's oldest open index.
     - serious
     - Every enable starts with a lane reset that empties the pipeline, both
       sides of the regions and the burst queue. The lane starts at a
       ``frame_timer`` index written by the ring, lane words carry the low
       bits of their index, and a descriptor whose start has passed is
       dropped and counted.
     - ``test=lanes`` (every sample compared with the model),
       ``test=drops`` (late descriptor)
   * - R5
     - rst_core_n alone reaches ``fh_ready`` through a two-flop synchronizer
       and the port register, so ``fh_ready`` stays high for 2 to 3 clk_fh
       edges and up to three words enter buffers whose read side is in
       reset. With rst_fh_n alone, the word offered at the next edge is taken
       by registers already in reset. ``jesd_valid`` behaves alike.
     - serious
     - ``fh_ready`` and ``jesd_valid`` are cleared asynchronously by every
       reset behind their port and released through their port clock's
       reset synchronizer. These flops stay out of the scan chains.
     - ``test=reset_core``, ``test=reset_fh``, ``test=reset_jesd``,
       ``test=reset_all`` (each reset in every phase of a transfer, and an
       access in the first cycle after it)
   * - R6
     - On the lane handoff (clk_div2 launch, clk_core capture), 740.7 ps less
       22.2 ps of uncertainty, a 50 ps arrival window, 33 ps of clock derate,
       98 ps for a scan flop's clock-to-output and setup and 5% data derate
       leave about 512 ps (21 gate levels at SS), not the planned 600 ps.
     - moderate
     - Each clk_core stage is budgeted at 520 ps with a narrower arrival
       window. The lane word is captured in a clk_core register at the
       combiner's edge, before the select and the adder.
     - CI's flow (placed timing at SS with scan flops, clock gates, derates
       and uncertainty)
   * - R7
     - A clock target of 350 plus or minus 25 ps puts clk_core registers at
       375 ps against the 380 ps insertion limit, and at 394 ps with the 5%
       late derate. Pairwise crossing skew then reaches 85 ps.
     - moderate
     - The window is 299 plus or minus 15 ps (row S9). Insertion and skew
       are measured at SS on the routed layout, without derate and with the
       5% derate after common path pessimism removal.
     - ``make check-clocks`` on every routed layout
   * - R8
     - Five lanes need 36 macros and a core of about 238 x 199 um at 66%,
       whose five bands of 39.7 um cannot hold the 42 um and 46.8 um macros.
     - moderate
     - ``NUM_LANES`` takes the count that comes nearest the planned size,
       and five is chosen only with a floorplan drawn for it. The first
       synthesis gave 159,400 cells at four lanes and 80,029 at two, so the
       default is 2 lanes with 18 macros, and the floorplan is drawn for two
       bands. Four lanes and 30 macros build and simulate, but exceed the
       size that sign-off fits on one machine.
     - the first synthesis cell count in runs/, ``make check-floorplan``
       in CI
   * - R9
     - At five lanes a ramp-table write waits up to 62.2 ns for its slot. A
       ring reset in that time clears the address and data registers, and
       clk_div4 can then write zeros to entry 0 of the rising ramp.
     - moderate
     - The ring-side address and data registers of a table write have no
       reset. A write that clk_div4 has taken completes, and one that it has
       not taken is dropped.
     - ``test=ring_reset_write`` (ring reset in each cycle of a pending
       write, table read back)
   * - S1
     - An OFDM stream whose region runs empty plays zeros, and its late
       samples then play three indices late (98 ns) for good, against the
       other antennas and the GSM timeslots. A word dropped at a full region
       makes the stream four samples early, and rst_fh_n alone shifts every
       OFDM stream. The combiner cannot see it, because the lane words keep
       their indices.
     - serious
     - Fixed. Each underflow adds to the stream's sample debt and as many
       late samples are discarded, so the stream returns to its place. After
       a flush the OFDM streams restart at a written index. A word cannot be
       dropped at a full region, because ``fh_ready`` is high only while
       every region has four free words and the port takes words only while
       it is high.
     - ``test=underflow`` (gap and recovery), ``test=reset_fh`` and
       ``test=regions`` (restart after a flush), ``test=regions`` (one stream
       sent ahead until its region stops the port, every sample compared and
       ``DROPPED_WORDS`` read back)
   * - S2
     - Lane 1 is enabled with a start index 1,000 samples ahead while lane 0
       transmits. A combiner that waits for every enabled lane stops, lane 0
       stalls and ``frame_timer`` never reaches the start index. Masking
       the enable until then leaves lane 0's older words waiting, and a
       compare on low index bits can add lane 1's first word to an older
       index.
     - serious
     - Fixed. The combiner knows each lane's window from ``4 * S``, counts
       the lane as zero before it and requires its words from there on.
     - ``test=lanes`` (enable while other lanes run)
   * - S3
     - Lanes 0 to 2 run and lane 3 is disabled, with its data-path clock
       stopped. A flush after rst_fh_n alone needs lane 3's buffer read side,
       which sits behind the closed gate, so the flush is never acknowledged
       and ``fh_ready`` stays low. The same happens at power-up when rst_fh_n
       is released after rst_core_n.
     - serious
     - Fixed. The input buffers' read pointers and the flush handshake run
       on the ungated clk_div4.
     - ``test=reset_fh`` with a lane disabled, ``test=reset_all`` with
       rst_fh_n released last
   * - S4
     - rst_core_n falls while a lane's handoff valid is 1. The reset stops
       the divider, so the divided-clock registers keep their values, while
       the clk_core logic leaves reset two edges after release. The
       combiner then adds stale words and its index falls out of step with
       the restarted lanes. A simulation that starts from zeros passes.
     - serious
     - Fixed. A reset sequencer starts the divider first and holds all three
       core-derived domains in reset for 16 clk_core cycles with every lane
       gate open. The divided domains are released together and the
       combiner last.
     - ``test=reset_core`` (mid-traffic, random start state),
       ``make check-divider``, ``make check-xprop``
   * - S5
     - A GSM lane is disabled in a cycle in which its registered table read
       request is 1. The data-path clock stops with the request held, and a
       later ring write to that table waits for a free read cycle that never
       comes, so the ring hangs. For the hop list, read once per burst, the
       case is rare enough to escape random tests.
     - serious
     - Fixed. A lane's table read requests are masked while its data path is
       stopped.
     - ``test=tables`` (reload every table of a GSM lane disabled in
       mid-burst)
   * - S6
     - The clock report gave clk_div4 31.8 ps of skew against 11.6 ps for
       clk_core, and 77.8 ps with the 5% derate over the whole spread. The
       macro clock buffers, added after the tree was built, loaded five of
       the eight level-3 nets of the ungated clk_div4 branch, and their
       leaves arrived up to 30 ps after the lane-gate leaves.
     - moderate
     - Fixed. The macro clock buffers go in before the tree is built and are
       balanced as sinks. The clock report gives each domain's skew without
       derate and with the 5% derate after common path pessimism removal,
       pair by pair from the node where the paths part, and judges both
       against 60 ps.
     - ``make check-clocks`` on every routed layout, run skew-2
   * - S7
     - The clock report listed the macros' arrivals without judging them and
       left out the register files' write clocks, although each macro is a
       sink of its domain and feeds that domain's registers.
     - moderate
     - Fixed. Every macro clock pin counts as a sink of its domain in its
       skew, insertion and arrival window.
     - ``make check-clocks``, run skew-2
   * - S8
     - The pin placer put clk_core at x = 108.25 um of the 206.01 um die,
       and the root gates were stacked wherever it landed, while the tree is
       planned from the middle of the south edge.
     - minor
     - Fixed. The floorplan places clk_core on the M5 track nearest the die's
       centre line (x = 103.02 um), and the floorplan check fails a pin more
       than 0.5 um from it.
     - ``make check-floorplan`` in CI and its negative test ``clock_pin``
   * - S9
     - The tree put the core-derived registers at 274 to 308 ps, below the
       stated window of 330 plus or minus 15 ps, which the tree never met.
     - minor
     - Fixed. The window is restated from the built tree as 299 plus or
       minus 15 ps, with its derated skew and insertion derived in the
       clocking section of the specification, and the clock report fails
       every core-derived register or macro clock pin outside it.
     - ``make check-clocks`` and its negative test ``clock_window``
   * - S10
     - Eight mutants survived the bench. Three looked observable: an
       underflow counted in the first cycle of a flush, a reset sequencer
       release two clk_core cycles early, and a Gray pointer error in the
       output buffer.
     - moderate
     - The regions run now flushes two starved lanes at eight phases of an
       index and compares their ``UNDERFLOWS`` counts, which catches the
       first. The early release changes only the time at which
       ``fh_ready`` and the first ``jesd_valid`` rise, which the interface
       leaves free, and the divider-phase check fails on it. The Gray
       error stays within the output buffer's margin. The other survivors
       are masked by named state, except a disable written during a lane
       reset, which is listed as a weakness without a test.
     - ``test=regions``, ``make check-divider``, run mutants-2
   * - S11
     - rst_fh_n falls while an OFDM stream is starving with a sample debt.
       The write side clears its pointers at once, and the read side sees
       the pointers fall before it sees the flush request. Its count of
       available samples wraps past the debt, and the stream plays old
       words of its region on the East port where zeros are due.
     - serious
     - Fixed at commit 27861bd. The deframer's flush request stands
       through the reset itself, so every read side stops while the write
       pointers still hold. The write side clears its pointers only while
       the read side acknowledges, and the read side holds the flush for
       three clk_div4 cycles after the request falls, until the cleared
       pointers have crossed. The three cycles cover the one-cycle skew
       between two synchronizers that the zero-delay bench does not show.
     - ``test=underflow``, whose last phases reset the fronthaul port while
       both lanes starve, with the minimum and a 200 ns reset; it fails on
       the RTL before the fix (the run ``flush_starved`` of run mutants-2)
   * - S12
     - The kit's fakeregfile_128x64 view leaves M4 open for 0.1 um inside
       the pin edge, while the macro's supply strips start 24 nm beyond the
       pins. The router's pin wires in that gap met the strips: 1,359
       router violations, 20 DRC markers and 2 LVS shorts on the input
       buffers' pin edges.
     - serious
     - The layout and the sign-off read a run-time copy of the view whose M4
       obstruction reaches the pin edge (``flow/abstracts.sh``). A routing
       obstruction over the gap, drawn by the floorplan with the kit's view
       unchanged, did not keep the router out (3,238 router violations and
       36 LVS shorts), so the copy stays.
     - the routing, drc and lvs checks of every sign-off run, run ibuf-1
   * - D1
     - Outline of the derivative. At 66% the core is near 276 x 230 um, and
       four lane bands of 57 um take 228 um of its height. That leaves 2 um
       for the south strip, which holds the clock root, dividers, lane
       gates, reset synchronizers and ring node and is the only route
       between the west and east columns. Lanes 230 um long leave 46 um for
       both columns.
     - serious
     - The lanes are filled at about 70 to 72%, which leaves a west column, a
       south strip and an east column at about 40 to 50%. The outline stays
       at 1.2:1 and 66% of the cells and macros of all levels.
     - the floorplan check of both levels (``make check-duc4-floorplan``),
       the flat utilization of ``duc4`` (``make check-duc4-utilization``)
   * - D2
     - Combiner select path at four lanes. ``duc`` has +24 ps on the
       combiner path at SS. At four lanes the select becomes 4:1, about 15
       to 20 ps more, and the capture rows stand up to 115 um from the
       accumulators, about 25 to 35 ps more, which gives about -20 to
       -35 ps.
     - moderate
     - One more clk_core register stage between the lane select and the
       accumulators when ``NUM_LANES`` is above 2, so ``duc`` keeps its
       released combiner. The release flags lag a take by two cycles, so
       the sums, the release cycle and ``hand_next_index`` are unchanged.
     - ``make test4`` (the testbench at four lanes), the flat timing of
       ``duc4`` (``make check-duc4-flat-timing``)
   * - D3
     - Lane pins on an abutted edge. The lanes abut north to south and are
       placed R0 from one layout whose abstract blocks M1 to M7, so a reset
       or scan pin on the south edge of lanes 0 to 2 faces the lane below
       and cannot be routed.
     - serious
     - Every lane pin is on the west or the east edge.
     - the floorplan check of the lane (every pin on those two edges),
       the routing of ``duc4`` with no open
   * - D4
     - Macro power of the built block. Two lanes have 10 single-port macros
       at 1.5 mW and 8 two-clock macros at 2.0 mW, which draw 31 mW where
       the plan said 35 mW.
     - minor
     - The specification gives 31 mW, and the locked limits give each macro
       its own figure.
     - the sign-off drop analysis, which reads the locked figures
   * - D5
     - Core-family sinks in the west column. The lanes block M1 to M7 and
       clocks route on M1 to M7, so from an east root the west column is
       reached only by the south strip, about 485 um of wire. Its frame
       timer, ramp tables and ring-side clk_div4 registers would arrive 70
       to 160 ps after the lanes' earliest sinks, and at 430 ps with 5% OCV
       over the 450 ps divided limit.
     - serious
     - Every core-family register of the top stands in the east column,
       fenced there with the logic cones that feed it for both global
       placements, and the ramp tables stand at the east edge. The lanes'
       frame timer, ramp, cfg and core-family scan pins moved to the east
       edge. The west column holds the deframer on clk_fh alone.
     - the floorplan check of both levels (every core-family register east
       of the lanes, every lane pin on its edge), ``make check-duc4-clocks``
   * - D6
     - Window width against OCV. A window of 300 +/- 30 ps uses the whole
       60 ps of skew. Lane and top branches part at the gates, about 270 ps
       each unshared, and 5% OCV on them adds about 28 ps after CPPR, about
       88 ps of derated crossing skew.
     - serious
     - The window is 300 +/- 15 ps with at most 15 ps of spread at each lane
       port. The crossing and loop budgets subtract the window, and the
       clock report gives the derated skew after CPPR.
     - ``make check-duc4-clocks`` (window, skew derated after CPPR and
       crossing arrivals)
   * - D7
     - Hold at FF on the returns into the lanes. ``hand_next_index`` and
       ``combiner_index`` run from top clk_core registers straight to lane
       registers, so hold is nearly all skew. Balanced at SS, top sinks
       whose delay is mostly cells and lane sinks whose delay is about half
       wire part at FF, about 145 against 222 ps, about -80 ps of hold.
     - serious
     - The lanes' branches start beside their gates and carry their wire,
       the top's trees are padded ahead of their roots, and hold padding for
       the lane boundary stands in the top, between its register and the
       lane pin. Skew and crossing skew are held at every corner.
     - the flat timing at FF in both modes (``make check-duc4-flat-timing``)
   * - D8
     - Lane ports with logic. ``lane_ready`` (from ``frame_timer`` through
       the window compare), ``index_go`` (through a 32-bit add and compare)
       and four more ports break the rule that every lane port is
       registered, so budgets written for a register at each end cannot
       cover them. The first layout missed the lockstep loop by 216 ps.
     - serious
     - The specification lists those ports with budgets that cover their
       logic, and the loop's budgets are derived together with the window
       subtracted. The registered ``lane_ready`` stays the fallback.
     - flat setup at SS on the loop (``make check-duc4-flat-timing``), the
       slack check of both levels' sign-off
   * - D9
     - Second remedy for the lane's insertion. A clock pin on the lane's top
       face reached by the top on M8 routes a signal above M7 and crosses a
       lane. The lane must also keep its spread within the narrower window.
     - moderate
     - The lane's tree is built from SLVT buffers with its upper nets on M6
       and M7. The top's gates stand at the west side of the east column,
       and each lane branch is one buffer beside its gate.
     - the lane's clock report before and after (run lane-3),
       ``make check-duc4-clocks``

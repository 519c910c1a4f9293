Release notes
=============

Changes after release 1.1
-------------------------

The commits after release 1.1 mend two faults of its RTL, time the scan
enable in shift mode, make CI judge hold, hold every port buffer and the
lane's clock ports beside their pins, and widen the testbench's core reset
run. ``duc`` was laid out again at commit
fa1e15c, the lane at commit 26f9df5 and ``duc4`` at commit 800c544, with
their hand-off views committed at dab880d and 20ea6b9. Each level gave
SIGNOFF PASS (runs signoff-12, lane-6 and duc4-7), every project check
passed, and ``signoff/pending`` is empty. No release run from a clean clone
has been made, so this is not a release. The README gives the targets
against these runs' results.

Faults mended
~~~~~~~~~~~~~

* A ``LANE_SWITCH`` write after a fronthaul flush could land between the
  four stream items of one index. When the written index had passed, the
  streams still to come restarted at that index and the others at the next,
  so a carrier's antennas stayed one sample apart until the next restart. A
  flush request met the items the same way. The lane input now begins a
  restart and a flush only at a stream-0 item, and a restart at a passed
  index starts at the first index that begins after the write (run bench-5).
* A fronthaul word dropped in the last few ns before ``rst_fh_n`` fell was
  never counted, because the deframer cleared its drop counts with the
  fronthaul reset and the register access added a count step only while a
  synchronized flag was high. The counts now clear on ``rst_core_n`` alone,
  through a reset synchronizer of their own on clk_fh, and clk_div4 adds
  every step (run bench-5).

Each fault has tries in the testbench (``reset_fh`` and ``drops``, and the
stand-alone runs ``restart_passed`` and ``drops_reset_fh``) that fail on the
RTL of release 1.1 and pass on the mended RTL, at two and four lanes.

Testbench
~~~~~~~~~

* ``reset_core`` resets every lane while each of its streams is in a
  burst's falling ramp and then plays a burst on every stream of every lane.
  A ramp position that kept its value through a core reset, which no run of
  release 1.1 showed, now gives an East mismatch in any lane at two and four
  lanes. The three levels gave SIGNOFF PASS again on this bench, with the
  layouts unchanged (run mutants-3).

Constraints and checks
~~~~~~~~~~~~~~~~~~~~~~

* Shift mode holds ``scan_mode`` alone by case analysis and times
  ``scan_en`` from its 1.0 ns budget, so its paths to every scan enable and
  lane gate are checked; release 1.1 held both pins, and their budget timed
  nothing (run scan-en-1). The layout constraints give ``scan_en`` the same
  minimum delay, so that hold repair covers those paths (run duc4-6).
* The CI gate times each level's ECO database in four sessions, ``func`` and
  ``shift`` at SS and FF, judges setup at SS and hold at FF, and now hands
  its extraction to the timer, which the old gate did not (run gate-1).

Layout
~~~~~~

* Every signal port's buffer is placed beside its pin after timing-driven
  placement and held there by every later legalizing, and the floorplan
  check holds it within 30 um. Placement had pulled ``scan_in[5]``'s buffer
  109 um from its pin in duc, and the models, which lump that wire into the
  pin, read scan in hold at SS 4.3 ps better than the block (run
  signoff-11). The farthest port buffer now stands 12.2 um from its pin in
  duc, 11.4 um in the lane and 12.7 um in duc4 (runs signoff-12, lane-6,
  duc4-7).
* Each clock port of the lane drives one buffer beside its pin in front of
  its tree, so that duc4's clock trim reads a lane pin's edge through the
  lane's model as the flat clock report reads it. The trim keeps no flavour
  mix that slows a lane pin's edge past the 70 ps of the lane's clock
  context. Lane 0's ``clk_div4_free`` had taken 73.5 ps (run duc4-6); every
  lane pin now takes at most 57.0 ps, and the trim reads each within 0.8 ps
  of the flat report (run duc4-7).
* The lane's insertion is counted from its pins and set on the routed lane,
  each port at 171 ps or the lowest it can reach (run lane-6). The top then
  delivers the lanes' clock pins within 140.3 ps of ``clk_core`` (derated),
  where it took 150.1 ps in run duc4-6 and 141.7 ps in release 1.1.
* duc4 feeds the four lanes' ``scan_en`` pins by a branch of their own. The
  fan-out repair had hung them at the end of a chain of twenty buffers, and
  the flat shift timing at SS missed by 280.0 ps on one build (run duc4-7).

Open items
~~~~~~~~~~

These are listed in the README.

* Crosstalk, with the layout tool's switching-neighbour term and no limit of
  the specification: duc4's flat setup at SS misses by up to 944.9 ps on the
  lockstep loop, setup in ``func`` at FF by up to 27.7 ps on two scan paths
  of lane 0, and hold at FF by 5.7 ps on one scan-in endpoint of lane 3 in
  both modes (run duc4-7).
* duc4's sign-off, which times the top through the lanes' models, passed
  shift setup at SS at +1,246.7 ps on a build whose flat timing read
  -280.0 ps from ``scan_en`` into lane 0 (run duc4-7); the flat timing and
  the CI gate caught it, and the recorded build passes both.
* duc4's ``clk_core`` clock-tree arcs (about 256 ps early and 291 ps late at
  SS) lie below the flat clock report's 293.7 to 305.6 ps; the gap was not
  traced.
* The top delivers the lanes' clock pins up to 140.3 ps after ``clk_core``,
  over the specification's 120 ps. duc4's core-family window keeps 3.3 ps of
  room at its upper edge at SS and duc's 1.4 ps (runs duc4-7, signoff-12).
* The reference model departs from the interface guide in four cases that no
  bench run reaches: a low half waiting when its lane stops is dropped
  without a count, a disable written while an enable is held does not
  withdraw it, a flush before a held enable still holds the new window, and
  a start at ``S`` equal to ``frame_timer`` counts as late one index early.
* The flush-start half of the restart mend has no try of its own, and the
  restart tries offer words up to 28 a stream ahead of their index, beyond
  the interface guide's send window (run bench-5).
* ``duc`` keeps the open items of release 1.0: two lanes and 18 macros, the
  typical-only macro models, the input buffers' edited abstract, no
  placement fence, and the flush hold that no test shortens.

Release 1.1
-----------

Release 1.1 of Apurimac-DUC holds three levels, each signed off at SS (0.63 V,
100 C) with clk_core at 1,350 MHz in the modes ``func`` and ``shift``:

* ``duc4``, the product's four-lane block, with 30 memory macros. Its carrier
  lane is hardened once as the level ``lane`` and placed four times, and the
  top holds the deframer, the register ring, the clocks and resets, the ramp
  tables, the combiner, the final interpolator and the East port around the
  lanes.
* ``lane``, the hardened carrier lane, with six macros.
* ``duc``, the two-lane block of release 1.0, built again on the fixed RTL.

Release 1.1 is commit 7e2b573, signed off by run release-2: ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of that commit with an empty
build folder and an empty ``HOME`` (runs/release-2.rst). Commits after it
change only the README, runs/ and these notes.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

* The GMSK synthesizer took an idle stream's bit count and power from burst
  queue data that was never read, so its zero samples were unknown in a
  four-state simulation (run bench-4). An idle stream's step now carries the
  rising gain and no power (commit 15a4978). The fix changes the lanes of
  ``duc`` too, so ``duc`` was built and signed off again (runs signoff-9 and
  signoff-10). Every testbench run passes in four-state mode at both lane
  counts (``make test-fourstate``).
* ``duc``'s ECO stage now moves the whole core-derived clock family into the
  window of 299 +/- 15 ps by the threshold-voltage flavour of the two buffers
  between the ``clk_core`` pin and the first branching. The family stands at
  290.3 to 308.5 ps (run signoff-10).
* The four-lane derivative ``duc4`` and its hardened lane are new. The lane's
  three core-family clock ports are fed by branches of their own from an east
  clock root at the middle of the lane stack, and the lane is closed against
  the clocks that the top delivers to it, with inter-clock uncertainty and a
  port slew range derived from the flat layout (specification, Lane clock
  context; runs diag-1, context-1 and lane-4).
* duc4's ECO balances the lanes' branches and then trims every chain cell by
  threshold-voltage flavour on the final routes, which moves a cell by 3 to
  9 ps without changing a wire, and narrows the top's own trees the same way.
  The twelve lane branches stand at 298.1 to 302.5 ps (runs clock-spread-1
  and duc4-5).
* Every legalization of duc4 holds its core-family registers in the east
  column as a placement region, so no core-family sink of the top stands
  where the clock cannot reach it in the window (run duc4-5).
* duc4's timing models are written from both levels timed flat, because the
  lane's models read paths that leave a lane by three of its scan-out pins
  better than the layout (run views-duc4-3).
* The project's own checks time duc4 flat across both levels: timing at SS,
  TT and FF in both modes, the clock report with the window and the lane's
  clock context, the crossing report, the clock spread by branch, the
  crosstalk estimate, the SLVT share, the drop shares, the floorplans of both
  levels, the scan shift through every chain, the divider phase and the
  four-state reset (``make checks-duc4``, with ``make check-duc4-selftest``).
* CI builds all three levels side by side through routing, and duc4 through
  its ECO (run ci-1).

RTL
~~~

The derivative's RTL was frozen at commit 6567dbd. Commit 2020605 added
``duc4``, gave the lane its scan ports and removed its unused parameter and
input, so that one layout serves every copy (review row D3), and carried the
combiner's addend one more cycle above two lanes (review row D2). Commit
6567dbd wired the lanes' scan pins as duc4 stitches them. Up to that freeze
``duc`` synthesized to the netlist of release 1.0 byte for byte (run
equiv-2). Commit 15a4978 then changed the GMSK synthesizer, with the
four-state runs of run bench-4 as the reason, and is the RTL of release 1.1
for all three levels.

Levels and sign-off
~~~~~~~~~~~~~~~~~~~

==========  ==============  ====================  ==========================
level       sign-off        final DEF sha256      project checks
==========  ==============  ====================  ==========================
``duc``     SIGNOFF PASS    465562ebf24f1a01...   every check of ``duc``
``lane``    SIGNOFF PASS    3b424c9a18fda7cd...   equivalence
``duc4``    SIGNOFF PASS    6fd1b41da0b04546...   every check of ``duc4``,
                                                  flat, and its views
==========  ==============  ====================  ==========================

The release run rebuilt the layouts of runs signoff-10, lane-4 and duc4-5
exactly, so their figures are the release's. The README gives the targets
against the measured results of both blocks.

Hand-off views
~~~~~~~~~~~~~~

Each block's abstract and six timing models (both modes at SS, TT and FF)
are committed under ``handoff/`` and proved equal to the rebuilt ones at
sign-off. ``make views`` and ``make duc4-views`` also write the GDS, the
netlists, the SPEF and the SDC of each mode, and duc4's hand-off carries the
lane's netlist and SPEF for flat timing. The models were read back against
the layouts at every mode and corner, with a bound of 3 ps better and 70 ps
worse than the layout:

================================================  ===========================  =============
read-back                                         result                       run
================================================  ===========================  =============
``duc``'s models against the routed ``duc``       pass, at most 62.6 ps worse  signoff-10
``duc4``'s models against the routed ``duc4``     pass, at most 2.5 ps better  views-duc4-3
with the lane's models                            and 9.5 ps worse
``duc4``'s models against both levels flat        pass, at most 1.8 ps better  views-duc4-3
                                                  and 7.5 ps worse
the lane's models against the flat layout, pin    three scan-out pins up to    views-duc4-3
by pin                                            13.2 ps better, every other
                                                  pin at most 2.8 ps
both abstracts against their layouts              pass                         signoff-10,
                                                                               views-duc4-3
================================================  ===========================  =============

Open items
~~~~~~~~~~

These are known, are listed in the README, and do not stop sign-off:

* Crosstalk is bound by no limit of the specification and is not timed by
  the sign-off command. With the layout tool's switching-neighbour term,
  duc4's flat setup at SS in ``func`` misses by up to 947.5 ps on the frame
  timer's lockstep loop, mostly inside the lanes and the top's own nets, and
  hold at FF misses by 5.0 ps in both modes on two scan-in endpoints of lane
  3 (run crosstalk-1). A delay cell of about 15 ps on the top's net into lane
  3's scan-in pin would cure the hold miss, and was not applied.
* The lane's models read ``scan_out[0..2]`` up to 13.2 ps better than the
  layout, because their output buffers stand 35 to 64 um from the pins, so
  duc4's own sign-off is that much optimistic on those scan-out paths. The
  flat timing covers them, and duc4's models do not carry the error (run
  views-duc4-3).
* duc4's models give ``clk_core`` clock-tree arcs of about 252 ps early and
  291 ps late at SS, below the flat clock report's 293.9 to 306.1 ps. The gap
  was not traced, and the integration notes tell the ASIC top to balance to
  the clock report.
* duc4's core-family window keeps 0.8 ps of room at its lower edge at SS
  (285.8 ps against 285), and the clk_div4 span grows from 26.3 ps at SS to
  32.3 ps at FF, inside the limits (45.9 ps derated) (run duc4-5).
* The top delivers the lanes' clock pins up to 141.7 ps after ``clk_core``
  (derated, SS), over the specification's 120 ps, and the lanes' shorter
  trees make up for it inside the window (run duc4-5).
* ``duc`` keeps the open items of release 1.0 below: two lanes and 18
  macros, the typical-only macro models, the input buffers' edited abstract,
  no placement fence, and the flush hold that no test shortens.

Rebuilding
~~~~~~~~~~

Link ``build`` to an empty scratch folder in a clean checkout of the
release commit and run ``make signoff SIGNOFF_FLAGS=--release``. It builds
duc beside the lane and then duc4, each on 8 threads, and then runs the
sign-off command and the project's checks of each level in turn. The release
run took 2 h 27 min (8,795 s) on the 15-core machine, and each sign-off run
needs about 36 GB of memory.

Release 1.0
-----------

Release 1.0 of Apurimac-DUC is the transmit digital up-converter ``duc`` as one
flat ASAP7 block at ``NUM_LANES = 2``, with 86,710 synthesized cells and 18
memory macros, signed off at SS (0.63 V, 100 C) with clk_core at 1,350 MHz in
the modes ``func`` and ``shift``.

Contents
~~~~~~~~

=====================  ===================================  ==========================================
part                   where                                content
=====================  ===================================  ==========================================
RTL                    ``rtl/``                             the block ``duc`` and its units, frozen at
                                                            commit 27861bd
reference model        ``model/``                           the model that gives the testbench's
                                                            expected samples
testbench              ``tb/``, ``tests/``, ``sim/``        the testbench and its runs, the project's
                                                            own checks' benches, and the simulation
                                                            models of the macros and the clock gate
constraints            ``constraints/``                     clocks, ports and crossings, with one
                                                            file per mode and one for the flow
flow                   ``flow/``, ``tools/``, ``Makefile``  synthesis, floorplan, scan, placement,
                                                            clock tree, routing, ECO, finish, GDS
                                                            merge and hand-off views
checks                 ``checks/``                          the project's own checks on the layout
                                                            and the netlist
sign-off               ``signoff/``                         the sign-off configuration and the
                                                            specification's limits
hand-off views         ``handoff/``, ``build/handoff/``     the LEF and six Liberty models committed,
                                                            and every view as ``make views`` builds
                                                            it
=====================  ===================================  ==========================================

The documents are the Apurimac-DUC specification, the Apurimac-DUC interface
guide, the integration notes, the design review and the run records. The
integration notes list every hand-off view and what it holds.

Every view is rebuilt from the sources by ``make views``. The integration
notes give the checks that compare the committed views with the built ones.

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit 01ed240, signed off by run release-1: ``make signoff``
with the release form of the sign-off command in a fresh clone of that commit
with an empty build folder, which ended in SIGNOFF PASS with every project
check passing, in 87 minutes (runs/release-1.rst). A commit cannot name its
own hash, so this paragraph and the README's release section were written
after the run, in later commits that change only the documents and the run
records. The clean build reproduced the layout of run signoff-7 exactly, so
the figures below are the release run's too.

Commit 3ef4e20 changed the flow after those commits. The clock balance of the
ECO stage (``flow/clock_balance.tcl``) now shares its constraint handling and
its load lookup, and it makes the same choices as before. In a clean clone
of 3ef4e20, ``make signoff`` rebuilt the layout of release 1.0 exactly (final
DEF sha256 b016a053...), and the project's checks passed with the figures
below. Every sign-off check passed except lock, which failed only on the two
locked files of the four-lane derivative, because that commit predates them.
The later commits of the derivative change RTL that ``duc`` shares, and
``duc`` still synthesizes to the netlist of release 1.0 byte for byte (run
equiv-2).

The results below are those of run signoff-7 on the current layout, from its
report and from the project's checks on the layout of signoff-7. They are at
SS unless stated, and every figure that rests on the macros' typical-only
timing is an estimate. Insertion and skew are measured on the extracted
routing, and the derated figures carry the 5% derate on the unshared clock
paths after common path pessimism removal.

=======================================  ============  ================================
target                                   limit         signoff-7
=======================================  ============  ================================
setup, func, SS/TT/FF, 5% OCV            >= 0          +23.7 / +231.6 / +325.0 ps
hold, func, SS/TT/FF                     >= 0          +29.6 / +18.0 / +10.5 ps
setup, shift, SS/TT/FF                   >= 0          +2240 / +3072 / +3520 ps
hold, shift, SS/TT/FF                    >= 0          +29.6 / +18.0 / +10.5 ps
skew, clk_core, no derate / derated      60 ps         25.5 / 45.4 ps
skew, clk_div2, no derate / derated      60 ps         12.6 / 28.6 ps
skew, clk_div4, no derate / derated      60 ps         21.3 / 36.3 ps
skew on divided-domain crossings         60 ps         18.2 ps
arrival window, core-derived sinks       299 +/- 15    287.8 to 313.3 ps
                                         ps
insertion, clk_core, derated             380 ps        328.9 ps
insertion, clk_div2 / clk_div4, derated  450 ps        321.0 / 327.5 ps
SLVT share of cells                      32%           2.0%
static IR drop per rail                  3%            1.47% VDD, 1.50% VSS
starting utilization                     66%           65.9%
die area                                 35,500 um2    35,432 um2
router violations, DRC, LVS              none          none
East samples, sustained workload         100%          100%
lines / branches covered                 90% / 90%     98.8% / 97.1%
mutants caught, all / control            85% / 70%     86.7% / 90%
synthesized cells, two lanes             about 80,000  86,710
power, workload, TT                      none          79.2 mW
scan shift of the final netlist          16 chains     16 chains pass
equivalence, final netlist to RTL        equivalent    equivalent
rebuilt views against ``handoff/``       equal         equal
views read back (``make check-views``)   3 ps better,  pass, scan in 24.5 ps worse
                                         70 ps worse
CI, ``.ci/run``                          none          1,469 s (run ci-3)
=======================================  ============  ================================

The skews without derate and the insertion without derate (313.3 ps on
clk_core, 305.7 ps on clk_div2 and 311.9 ps on clk_div4) come from the clock
report, which counts the macro clock pins as sinks of their domain. The
equivalence of the final netlist to the RTL was proved by ``make equiv``. The
sign-off command's own comparison with the RTL passed too, with 873 of its
62,963 compare points covered by 20,000 cycles of random simulation rather
than by proof.

The read-back of the timing models passed. Its largest difference, scan in
setup in ``func`` at SS, read 24.5 ps worse through the model, because the
model gives every clk_core input the largest setup uncertainty of the core
family (runs/views-1.rst).

Known limitations
~~~~~~~~~~~~~~~~~

Fixed before this release. A fronthaul reset (``rst_fh_n``) that fell while
an OFDM stream was starving with a sample debt played old words of the
stream's region on the East port, where the interface guide requires zeros
(Design review, row S11). Commit 27861bd keeps the write pointers through the
reset until every read side has acknowledged the flush, and the sign-off run
``underflow`` now ends with such resets, at the minimum length and at 200 ns.
The read side's three-cycle hold after the flush covers a one-cycle skew
between two synchronizers, which the testbench, with no delays, cannot show;
no test fails if the hold is shortened.

The block is built with ``NUM_LANES = 2``, which gives 18 macros and not the
30 of four lanes. Four lanes build and simulate, and ``make lanes`` runs the
project's own tests at four and five lanes, but four lanes come to about
159,000 cells, which is more than one sign-off run fits on the build machine.

Every macro has a typical-only timing view. The timing derates the macros by
10% at every corner, so the slack of every path through a macro, the macros'
clock arrivals, the power and the IR drop are estimates. The IR analysis
assumes 1.5 mW per single-port macro and 2.0 mW per two-clock macro.

The kit has no layout and no LVS deck for its memory macros. The GDS holds the
18 macros as empty cells, the sign-off's DRC and LVS took them as their LEF
pins, and LVS traced the metal and vias to the cells' pins without extracting
devices. The DRC deck ran on a sample of the die's windows, and 55,018
markers in rules that stock blocks break too were not judged. The kit has no
antenna rules, so no antenna check ran.

The input buffers are laid out with a run-time copy of the kit's
fakeregfile_128x64 view whose M4 obstruction reaches the pin edge
(``flow/abstracts.sh``), because the kit's view leaves room for wires that
meet the macro's supply strips. A routing obstruction drawn over that gap by
the floorplan does not replace the copy (run ibuf-1).

The tree builder has no target arrival, so the ECO stage sizes clock
buffers and adds one after the clk_core port to bring the core-derived family
into its window of 299 plus or minus 15 ps (Apurimac-DUC specification,
Clocking). On this layout the family spans 287.8 to 313.3 ps, 0.7 ps inside
the window's top. The divider and reset-sequencer registers on the clock root
set the floor of its spread.

The equivalence check compares the netlist with the RTL with ``scan_mode`` and
``scan_en`` at 0 and leaves the scan outputs out. The scan path is covered by
the scan shift of the final netlist instead. The power comes from a workload
simulation without cell delays, so glitch power is left out.

Rebuilding and signing off
~~~~~~~~~~~~~~~~~~~~~~~~~~

You need the tools listed in Apurimac-DUC (Building). Link ``build`` to an
empty scratch folder in a clean checkout of the release commit, then run the
release form of the sign-off:

.. code-block:: sh

   ln -s /path/to/scratch build
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` rebuilds every stage from synthesis to GDS, writes the
hand-off views, runs the equivalence check, the sign-off command and the
project's own checks, and ends with exit 0 when all of them pass. The
Makefile passes ``SIGNOFF_FLAGS`` to the sign-off command, and ``--release``
judges the build against the release bars, where nothing may be open.
``make signoff SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv`` with the
run's main figures. The report is written to
``build/signoff/duc/report.json``.

In run signoff-7 the sign-off command took about 54 minutes on an existing
build, its last check ending 3,208 s after the start. The whole of
``make signoff`` from a clean checkout took about 80 minutes on 8 threads in
run signoff-4, and needs about 30 GB of memory. Keep ``THREADS`` at 8,
because the layout repeats exactly only at a fixed thread count.

In commits after the four-lane derivative was added, ``make signoff`` signs
off every level in turn, and ``make signoff-duc`` is the target that does for
duc what ``make signoff`` does at the release commit.

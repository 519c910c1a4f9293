Release 1.0
===========

Release 1.0 of Apurimac-DUC is the transmit digital up-converter ``duc`` as one
flat ASAP7 block at ``NUM_LANES = 2``, with 86,702 synthesized cells and 18
memory macros, signed off at SS (0.63 V, 100 C) with clk_core at 1,350 MHz in
the modes ``func`` and ``shift``.

Contents
--------

=====================  ===================================  ==========================================
part                   where                                content
=====================  ===================================  ==========================================
RTL                    ``rtl/``                             the block ``duc`` and its units, frozen at
                                                            commit bbb9505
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
-------------------

Release 1.0 is to be signed off by run release-1, a ``make signoff`` with
the release form of the sign-off command from a clean checkout of the release
commit, recorded in runs/release-1.rst. That run has not been made yet, so
release 1.0 is not cut. A commit cannot name its own hash, so the release
section of the Apurimac-DUC README names the release commit once release-1
has passed.

The results below are those of run signoff-5 on the current layout, from its
report and from the project's checks on the layout of signoff-5. They are at
SS unless stated, and every figure that rests on the macros' typical-only
timing is an estimate. Insertion and skew are measured on the extracted
routing, and the derated figures carry the 5% derate on the unshared clock
paths after common path pessimism removal.

=======================================  ============  ================================
target                                   limit         signoff-5
=======================================  ============  ================================
setup, func, SS/TT/FF, 5% OCV            >= 0          +51.3 / +255.5 / +354.1 ps
hold, func, SS/TT/FF                     >= 0          +11.5 / +9.1 / +3.5 ps
setup, shift, SS/TT/FF                   >= 0          +2196 / +3070 / +3524 ps
hold, shift, SS/TT/FF                    >= 0          +11.5 / +9.1 / +3.5 ps
skew, clk_core, no derate / derated      60 ps         14.9 / 32.3 ps
skew, clk_div2, no derate / derated      60 ps         12.5 / 30.2 ps
skew, clk_div4, no derate / derated      60 ps         19.0 / 39.8 ps
skew on divided-domain crossings         60 ps         11.4 ps
arrival window, core-derived sinks       299 +/- 15    288.6 to 309.2 ps
                                         ps
insertion, clk_core, derated             380 ps        322.1 ps
insertion, clk_div2 / clk_div4, derated  450 ps        316.2 / 324.6 ps
SLVT share of cells                      32%           3.2%
static IR drop per rail                  3%            1.47% VDD, 1.50% VSS
starting utilization                     66%           65.9%
die area                                 35,500 um2    35,432 um2
router violations, DRC, LVS              none          none
East samples, sustained workload         100%          100%
lines / branches covered                 90% / 90%     98.8% / 97.1%
mutants caught, all / control            85% / 70%     86.7% / 85%
synthesized cells, two lanes             about 80,000  86,702
power, workload, TT                      none          79.2 mW
scan shift of the final netlist          16 chains     16 chains pass
equivalence, final netlist to RTL        equivalent    equivalent
rebuilt views against ``handoff/``       equal         equal
views read back (``make check-views``)   3 ps better,  pass, scan in 58.0 ps worse
                                         70 ps worse
CI, ``.ci/run``                          none          881 s (run ci-1)
=======================================  ============  ================================

The skews without derate and the insertion without derate (306.8 ps on
clk_core, 301.2 ps on clk_div2 and 309.2 ps on clk_div4) come from the clock
report, which counts the macro clock pins as sinks of their domain. The
equivalence of the final netlist to the RTL was proved by ``make equiv``. The
sign-off command's own comparison with the RTL passed too, with 865 of its
62,951 compare points covered by 20,000 cycles of random simulation rather
than by proof.

The read-back of the timing models passed. Its largest difference, scan in
setup in ``func`` at SS, read 58.0 ps worse through the model, because the
model gives every clk_core input the largest setup uncertainty of the core
family (runs/views-1.rst).

Known limitations
-----------------

Known erratum. A fronthaul reset (``rst_fh_n``) that falls while an OFDM
stream is starving with a sample debt can play old words of the stream's
region on the East port, where the interface guide requires zeros. The RTL
of this release keeps the fault (Design review, row S11). The testbench run
``flush_starved`` shows it and is a listed miss of ``make test``, which
fails if the run starts to pass.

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
devices. The DRC deck ran on 76 of the die's 378 windows, and 55,501 markers
in 15 rules that stock blocks break too were not judged. The kit has no
antenna rules, so no antenna check ran.

The input buffers are laid out with a run-time copy of the kit's
fakeregfile_128x64 view whose M4 obstruction reaches the pin edge
(``flow/abstracts.sh``), because the kit's view leaves room for wires that
meet the macro's supply strips. A routing obstruction drawn over that gap by
the floorplan does not replace the copy (run ibuf-1).

The equivalence check compares the netlist with the RTL with ``scan_mode`` and
``scan_en`` at 0 and leaves the scan outputs out. The scan path is covered by
the scan shift of the final netlist instead. The power comes from a workload
simulation without cell delays, so glitch power is left out.

Rebuilding and signing off
--------------------------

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

In run signoff-5 the sign-off command took about 48 minutes on an existing
build, its last check ending 2,863 s after the start. The whole of
``make signoff`` from a clean checkout took about 80 minutes on 8 threads in
run signoff-4, and needs about 30 GB of memory. Keep ``THREADS`` at 8,
because the layout repeats exactly only at a fixed thread count.

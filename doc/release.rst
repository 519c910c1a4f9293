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

Every view is rebuilt from the sources by ``make views``. The committed LEF
and Liberty models are compared with the built ones by the sign-off command's
rebuilt check, which needs the LEF equal and the Liberty figures within 1%.

Targets and results
-------------------

Release 1.0 is commit ``RELEASE_COMMIT``, signed off by run release-1. Until
that run, its column holds ``RELEASE`` in every row.

The figures of run signoff-3 come from its report and from the project's own
checks on its layout, which ``make signoff`` from a clean checkout rebuilt
unchanged as run signoff-4. They are at SS unless stated, and every figure
that rests on the macros' typical-only timing is an estimate. Insertion and
skew are measured on the extracted routing without derate.

===================================  ===========  ==========================  =========
target                               limit        signoff-3                   release-1
===================================  ===========  ==========================  =========
setup, func, SS/TT/FF, 5% OCV        >= 0         +60.4 / +249.3 / +348.7 ps  RELEASE
hold, func, SS/TT/FF                 >= 0         +25.4 / +17.8 / +10.0 ps    RELEASE
setup, shift, SS/TT/FF               >= 0         +2331 / +3149 / +3577 ps    RELEASE
hold, shift, SS/TT/FF                >= 0         +25.4 / +17.8 / +10.0 ps    RELEASE
skew in each domain                  60 ps        11.6 core, 6.9 div2,        RELEASE
                                                  31.8 div4 ps
skew on divided-domain crossings     60 ps        28.5 ps                     RELEASE
insertion, clk_core                  380 ps       287.9 ps                    RELEASE
insertion, clk_div2 / clk_div4       450 ps       281.4 / 308.0 ps            RELEASE
SLVT share of cells                  32%          4.4%                        RELEASE
static IR drop per rail              3%           1.47% VDD, 1.50% VSS        RELEASE
starting utilization                 66%          65.9%                       RELEASE
die area                             35,500 um2   35,432 um2                  RELEASE
router violations, DRC, LVS          none         none                        RELEASE
East samples, sustained workload     100%         100%                        RELEASE
lines / branches covered             90% / 90%    98.8% / 97.1%               RELEASE
mutants caught, all / control        85% / 70%    86.7% / 80%                 RELEASE
synthesized cells, two lanes         about        86,702                      RELEASE
                                     80,000
power, workload, TT                  none         79.2 mW                     RELEASE
scan shift of the final netlist      16 chains    16 chains pass              RELEASE
equivalence, final netlist to RTL    equivalent   equivalent                  RELEASE
rebuilt views against ``handoff/``   equal        not applicable              RELEASE
===================================  ===========  ==========================  =========

In run signoff-3 the rebuilt check had no committed view to compare, so the
committed views of this release are first compared by run release-1.

Known limitations
-----------------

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
devices. The DRC deck ran on 76 of the die's 378 windows, and 55,770 markers
in 15 rules that stock blocks break too were not judged. The kit has no
antenna rules, so no antenna check ran.

The equivalence check compares the netlist with the RTL with ``scan_mode`` and
``scan_en`` at 0 and leaves the scan outputs out. The scan path is covered by
the scan shift of the final netlist instead. The power comes from a workload
simulation without cell delays, so glitch power is left out.

These open items are known and do not stop sign-off:

* The clock tree puts the core-derived registers between 274 and 308 ps,
  inside the 380 and 450 ps limits but below the specification's target of
  330 ps plus or minus 15 ps. With the 5% late derate on the unshared paths,
  clk_div4 skew reads 77.8 ps.
* The input buffers are laid out with a run-time copy of the kit's
  fakeregfile_128x64 view whose M4 obstruction reaches the pin edge
  (``flow/abstracts.sh``), because the kit's view leaves room for wires that
  meet the macro's supply strips.

Rebuilding and signing off
--------------------------

You need the tools listed in Apurimac-DUC (Building). Link ``build`` to an
empty scratch folder in a clean checkout of the release commit, then run the
sign-off and its release form:

.. code-block:: sh

   ln -s /path/to/scratch build
   make signoff
   signoff run signoff/duc.toml --release

``make signoff`` rebuilds every stage from synthesis to GDS, writes the
hand-off views, runs the equivalence check, the sign-off command and the
project's own checks, and ends with exit 0 when all of them pass. The release
form judges the same build against the release bars, where nothing may be
open. The report is written to ``build/signoff/duc/report.json``.

``make signoff`` takes about 80 minutes on 8 threads (run signoff-4), and
needs about 30 GB of memory. Keep ``THREADS`` at 8, because the layout repeats
exactly only at a fixed thread count.

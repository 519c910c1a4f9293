Second whole sign-off run
=========================

Run signoff-2 judged the layout of commit 3b1a765, built from a clean build
folder with 8 threads. It is the first layout after five changes that
followed from signoff-1:

* the input buffers are routed with a run-time copy of their view whose M4
  obstruction reaches the pin edge (``flow/abstracts.sh``);
* the floorplan is sized after the scan swap;
* the macro grids carry M5 straps every 1.35 um over each macro and every
  0.675 um over the output buffers, and the M8 and M9 mesh has a 10.8 um
  pitch;
* slew is repaired after hold buffering, and the ECO also acts on slew misses;
* the scan ports keep 100 ps of outside delay in mission mode.

Cause of the router violations
------------------------------

Every one of the 1,359 router violations of signoff-1, its 20 deck markers and
both LVS shorts lay on the two pin edges of the input buffers. The kit's
fakeregfile_128x64 view starts its M4 obstruction 0.1 um inside the pin edge,
and its M4 supply strips start 48 nm inside, 24 nm beyond the pins. The router
put its pin wires and via landings into that open strip and met the supply
strips (corner spacing, end of line, shorts to VDD and VSS). The kit's fakeram
views, whose pins and strips lie the same way, block M4 up to the edge and had
no violation. With the obstruction drawn to the edge, as in those views, the
router ends clean.

Results
-------

Excerpts of the report::

  PASS  placement, design, size, bench, structure, coverage, grid, equiv
  PASS  slack        42 of 42 items passed
    setup/func/SS: 0.05375 ns, u_halfband2.pair_i[1][0] to result_i[13]
    hold/func/FF: 0.011152 ns, u_combiner odd_sum[0] to odd_sum[1]/SI
    setup/shift/SS: 2.3127 ns
  PASS  gatesim, macros, mutants, rtl, power, exceptions, constrained, goals
  routing     rules: 0 violations; shorts: 0 shorts; opens: 0 of 104460
  drc         deck: ran 258 rules, no marker outside the stock blocks' rules
  lvs         shorts: 0 shorts; opens: 0
  ir          drop/VDD: 1.3643 % (at most 3), 9.55 mV at an output buffer
  electrical  slew/func/SS: 0 pins over; worst 0.2386 ns (at most 0.32)
  clocks      40 items without a miss; clock-pin slew at TT 26.7 ps (at most 60)
  sdc         input_delay/func and output_delay/func hold
  OPEN  crossings    synchroniser: logic between stage 1 and stage 2 takes
        u_clock_reset.divided_release (a clear or an enable goes under gated_by)
  SIGNOFF FAIL duc (not signed off): 20 passed; failed: routing, ir, drc,
  lvs, clocks, electrical, sdc, record; open: crossings

Routing, IR drop, DRC, LVS, clocks, electrical and sdc failed only on their
pending rows, which no longer had anything to cover, and record failed on its
row as the run wrote ``runs/signoff.csv``. Those rows are removed.

=====================  ================  =================
figure                 signoff-1         signoff-2
=====================  ================  =================
router violations      1,359             0
DRC markers            20                0
LVS shorts             2                 0
static drop, VDD       3.36%             1.36%
worst SS slew          0.3323 ns         0.2386 ns
TT clock-pin slew      157.6 ps          26.7 ps
setup, func, SS        +46.5 ps          +53.8 ps
hold, func, FF         +9.1 ps           +11.2 ps
starting utilization   70.5%             65.9%
core                   196.7 x 163.9 um  203.5 x 169.6 um
=====================  ================  =================

The one remaining item is the synchronizer entry of the crossings check. The
core-derived synchronizers are cleared by the reset sequencer's release
registers, which the check takes for logic between the stages unless the
entry names them under ``gated_by``. The entry now does.

The project's own checks on this layout (``make checks``) passed: divider
phase, four-state reset, clock report (insertion 306.4, 314.1 and 337.0 ps,
skew 16.4, 11.6 and 32.7 ps for clk_core, clk_div2 and clk_div4), crossing
skew 35.9 ps, SLVT 2.9% and starting utilization 65.9%.

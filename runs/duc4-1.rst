First layout of duc4
====================

Run duc4-1 took the four-lane derivative (top module ``duc4``) from synthesis
to GDS and hand-off views with ``make duc4-synth``, ``duc4-floorplan``,
``duc4-place``, ``duc4-gds`` and ``duc4-views`` on 4 threads, with the lane's
final views from ``build/lane/handoff``. The layout stages reran several times
while the floorplan and clock tree were settled, and the figures below are
those of the last pass (commit 9ca8b4c). From the clock tree to the views the
stages take about 12 minutes, and from synthesis to the views about 20.

Synthesis
---------

With the lane's SS model the four lanes are black boxes with timing, and
duc4's own logic comes to 17,929 cells, 5,079 of them registers, and 2,747
um2, beside the six memories (1,605 um2 by their Liberty). The estimate
missed clk_core by 29 ps on the path from ``lane_ready`` of lane 2 through the
frame timer to ``index_go`` of lane 0.

The lane's early model had no clock arcs on ``clk_lane_div4`` and a 1.7 pF
load there, so synthesis counted the clock network into that pin as a data
path 1.96 ns late and gave up the clock (FLOW-042). Early runs therefore set
``DUC4_SYNTH_LIBERTY`` empty. The final model still times the gated clk_div4
branch through ``clk_div4_free`` alone, but with 2.6 fF on the pin the estimate
is not disturbed.

Outline
-------

The outline is derived in ``flow/duc4/floorplan.tcl`` from the cells after the
scan swap and from the lane's own netlist (``flow/duc4/lane_area.tcl``), and
printed in the floorplan log.

==================================  =============================
figure                              value
==================================  =============================
top cells after the scan swap       3,114.1 um2
top memories (LEF)                  1,638.6 um2
one lane, cells after the swap      5,731.6 um2
one lane, memories                  3,522.4 um2
all levels                          41,768.5 um2
core at 66%, 1.2:1, even row count  276.048 x 230.040 um (852 rows)
die (4 rows of margin)              278.208 x 232.200 um
starting utilization                65.8%
lane band (lane LEF)                240.192 x 54.000 um, 71.3% full
top utilization of the U            40.9%
west column                         16.146 um
east column                         19.710 um
south strip                         13.512 um below the lane stack
==================================  =============================

The lanes stand R0 at x = 17.226 um, lane 0 flush with the core's top edge
and the others below it at 177.024, 122.880, 68.736 and 14.592 um. The ramp
tables stand mirrored at mid-height against the core's west edge and the four
output buffers R0 against its east edge, centred on the lane stack.
``clk_core`` is fixed at x = 257.436 um on the south edge, below the lanes'
east edge.

Iterations
----------

Three floorplan faults and one clock-tree fault were found and fixed in this
run.

The first split gave the west column a third of the 35.856 um that the lanes
leave (11.9 um). Global routing then overflowed on 17,342 gcell edges beside
the ramp tables, where 1,215 nets had to pass 991 tracks: the west column
carries 481 pins of every lane, and the ramp tables leave a corridor of 3.6
um. At half the width the west column routed, and the east column overflowed
on 52 edges at the foot of the output buffers. The split is now 45% west.

The placement density of ten points over the cells' share of the rows (0.46)
spread the halfband over the whole U, and a clk_core path from
``u_halfband3`` ran 1.4 ns through a chain of slew buffers from the west
column to the east. At a density of 0.70 the sample path stays in the east
column and the south-east corner.

The lanes are 54 um tall, a whole number of M4 pitches (48 nm) but not of M6
pitches (64 nm). Abutted, the M6 pins of three lanes lay between the top's
tracks, and the detailed router stopped with DRT-0073 on 1,137 lane pins;
neither off-track routing nor extra M6 track patterns gave it a way in. Each
lane now stands at the first place at or below its slot where both layers'
pins lie on the top's tracks (the common pitch is 192 nm), so neighbouring
lanes are 144 nm apart and their edge rails do not touch. The plan's abutment
of VSS to VSS is therefore not used.

=========================  ==================  ===================
fault                      before              after
=========================  ==================  ===================
west column overflow       17,342 gcell edges  0 (16.146 um)
east column overflow       52 gcell edges      0 (19.710 um)
worst placed clk_core      -2,114 ps           -160.5 ps
lane pins without access   1,137               0
clk_div4_free at lanes     659 to 701 ps       164 to 258 ps
TNS after the clock tree   -52.7 ns            -1.85 ns
=========================  ==================  ===================

Timing by stage
---------------

Worst slack in ps, func mode at SS with the lane's models, except where
noted. The placed figures use ideal clocks, the clock-tree figures propagated
clocks on estimated wires. The ECO and finish stages run the shared stage
scripts, which read the kit's libraries alone, so their figures leave out
every path into and out of a lane. Sign-off reads the lane's models.

=====================  =========  =========  =========  ========  ==========
stage                  clk_core   clk_div2   clk_div4   clk_fh    hold
=====================  =========  =========  =========  ========  ==========
placed                 -160.5     -156.7     -326.0     +400.1    +21.0
clock tree             -19.6      +4.3       -253.4     +468.9    +10.0 (FF)
routed, ECO, no lanes  -1.7       +470.8     +11.6      +499.3    +7.5 (FF)
=====================  =========  =========  =========  ========  ==========

Placed TNS was -40.8 ns and after the clock tree -1.85 ns. Shift mode met
setup with over 2 ns at every stage. Global routing had no overflow, and
detailed routing and the ECO's reroute of 542 nets left no violation.

After the layout duc4's own logic holds 22,074 cells and 3,499 um2 (5,079
registers, 3,588 repair buffers and inverters, 269 clock buffers) and 3,580
tap cells, beside the four lanes and six memories.

Clock arrivals
--------------

The top's tree reaches duc4's own family sinks (clk_core, clk_div2, clk_div4)
at 352.3 to 409.0 ps, mean 359.2 ps, at SS without derate on estimated wires.
On the extracted routing, sign-off gives a mean arrival of 345.7 ps on
clk_core and 359.3 ps on clk_div4, and a skew of 19.8 ps.

The lanes' clock pins are held back from the tree builder and fed after it,
from the output of the gate that drove them, by a buffer at each pin and a
repeater every 60 um. A chain of delay buffers at the root is added where the
pin would otherwise be early. The lane model gives 242.9 ps of insertion on
``clk_div4_free`` and 215.4 ps on ``clk_lane_div2``, and none on
``clk_lane_div4``, which takes ``clk_div4_free``'s.

================  ==========================  ==========================
lane pin          arrival, lanes 0 to 3 (ps)  lane sinks, lanes 0 to 3
================  ==========================  ==========================
clk_div4_free     257.6, 218.2, 191.3, 164.3  500.5, 461.1, 434.2, 407.2
clk_lane_div4     227.9, 202.8, 166.2, 124.9  470.8, 445.7, 409.1, 367.8
clk_lane_div2     556.6, 530.0, 494.7, 453.6  772.0, 745.4, 710.2, 669.0
================  ==========================  ==========================

The lane sinks come 10 to 140 ps after the top's on the clk_div4 branches and
310 to 410 ps after them on clk_div2. No delay buffer was kept, because every
pin is already later than its target (about 110 ps for clk_div4 and 140 ps
for clk_div2).

In the first pass the tree builder moved the clk_div4 gate 200 um west and
the clk_div4_free gate into the west column, towards their sinks, and the
clk_div4_free feeds, which start at that gate, reached the lanes at 659 to
701 ps. Holding the root gates in place (FIRM) brought them to 164 to 258 ps,
and placed TNS after the tree from -52.7 ns to -1.85 ns.

The clk_div2 feeds are still late because the lane gates are level-2 gates
that the tree builder balances as sinks of the clk_div2 tree, so their
outputs leave at about 440 ps. Taking their clock from the level-1 gate
output ahead of the tree would save about 300 ps. Even so, with the lane's
insertion of 215 to 243 ps in place of the planned 150 ps and about 150 ps
from the clk_core pin to a level-1 gate's output, the lane sinks cannot come
before about 430 ps, beyond the specification's 380 ps on clk_core. Either
the lane's insertion or the top's family target has to change.

Sign-off
--------

A sign-off run of the checks slack, clocks and electrical
(``--only slack,clocks,electrical``) on the final layout passed clocks and
electrical and failed slack on one item:

::

  fail setup/func/SS: -0.29204 ns (at least 0), u_duc.gen_lane[0].u_lane/lane_ready
    to u_duc.gen_lane[0].u_lane/index_go; 36 of 11934 endpoints miss, by 1.936 ns in all
  figures: period_ns=0.7407 setup_slack_ns=-0.29204 hold_slack_ns=0.006637

Setup met at TT (+26.6 ps) and FF (+165.3 ps), hold met in both modes at
every corner (+6.6 ps at FF), and shift mode met setup by 2.1 ns. Clock
latency is 359.3 ps and skew 19.8 ps over duc4's own registers, which is all
that the check clocks counts.

The 36 failing endpoints are the lanes' ``index_go`` pins, reached from each
lane's ``lane_ready`` through the frame timer. They are timed against a
``set_max_delay`` of 2.56 ns, not the 2.963 ns clk_div4 period, because the
crossing search of ``constraints/crossings.sdc`` takes every data pin of a
lane as a clk_fh end as well: the lane model lists its pins under each of its
clocks, as a two-port memory does. The lane's own path uses 1.29 ns to
``lane_ready`` and 1.37 ns of setup behind ``index_go``, so the top keeps 0.19
ns, and the path would pass against the period (about 2.87 ns with
uncertainty). Leaving the lanes out of the crossing ends, as the memories
are, was tried: it cleared these paths but left the real crossings at the
lane pins unbounded (the deframer's ``flush_pending`` into
``fh_flush_request`` missed setup by 375 ps and hold by 97 ps as a
synchronous path), so the constraints were kept as they are. The lane pins
need crossing bounds of their own in ``constraints/duc4``, taken from the
lane's crossings.

The early run on the final placement (``--early``) passed lock, placement
(taps), exceptions, constrained and sdc: SIGNOFF PARTIAL.

The whole run (``signoff run signoff/duc4.toml``, build/signoff/duc4) started
at 01:16 after the lane's whole run, which ended in FAIL. It passed lock,
placement, size, structure, design, bench, grid, coverage, parasitics,
electrical, corners, macros, routing, exceptions, constrained, clocks, sdc,
power, ir, lvs and mutants. It failed these checks:

===========  ===============================================================
check        item and cause
===========  ===============================================================
slack        setup/func/SS, -292 ps on ``lane_ready`` to ``index_go``, as
             above
crossings    1,595 unlisted crossings: the configuration listed none. duc's
             entries were since listed under ``u_duc.``, with the flush
             request into the lanes as a scheme of its own, and a run of
             crossings alone passed 8 of 8 items
equiv, rtl   16 lane inputs (``scan_in[0..3]`` of every lane) differ from the
             synthesized netlist and the RTL, which tie them low. The top's
             chains are stitched through them after placement, and
             ``[[inserted]]`` takes top ports only
gatesim      test=drops fails on the synthesized and the final netlist with
             every seed (East mismatch at sample 58,441), as in the lane's
             own run. The other eleven tests pass
levels       the lane's whole run (build/signoff/lane) ended in FAIL
record       runs/signoff.csv has no row for duc4
===========  ===============================================================

The verdict was SIGNOFF FAIL, with 23 checks passed. DRC and LVS passed on
the GDS with the lane's layout placed four times, and the static drop was
0.89% (6.2 mV), within the top's 1.5%. The run gave 121.1 mW for the
workload at TT, 158,379 cells over both levels, a die of 64,600 um2, 3,499
um2 of duc4's own cells and 335 mm of wire. Every miss is listed in
``signoff/pending``.

Not checked
-----------

The whole run judged the layout with the sign-off configuration as it stood
at 01:16, before the crossings were listed. Flat timing of duc4 with the
lanes' netlists and parasitics was not run, so paths inside the lanes are
timed only through the lane's model, and the late clk_div2 lane sinks are
not seen by the check slack. The ECO and finish stages time the top without
the lane's model. The views were not read back against the layout, and the
scan chains were not flushed in simulation. The testbench files held
uncommitted changes of other work during the run.

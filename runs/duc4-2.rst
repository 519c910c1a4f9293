Second layout and sign-off run of duc4
======================================

Run duc4-2 rebuilt duc4 from synthesis with ``make duc4-gds duc4-views`` on 8
threads at commit 5321f52 and ran ``signoff run signoff/duc4.toml`` on it
whole, after the lane had signed off (run lane-2). It ended in SIGNOFF OPEN:
28 checks passed, and slack and record are open and listed.

Three changes came between run duc4-1 and this run.

* The RTL of ``duc`` now wires the lanes' scan inputs as duc4's chains start
  (commit 6567dbd), and chain 13 starts at the lanes. In duc4-1 the RTL tied
  them low while the netlist stitched the chains through them, so the
  equivalence and RTL checks failed at 16 lane pins. Both pass now, and the
  project's own equivalence check proves the final netlist in 15 s with
  nothing tied (run equiv-3).
* The crossing search of ``duc`` took every lane pin as a clk_fh endpoint too,
  because the lane's model lists its pins under every lane clock, and bounded
  the lanes' clk_div4 paths by the clk_fh period. The lanes now stay out of
  the search like the two-port memories, and the lanes' flush request, the one
  pin that crosses, has a bound of its own (``constraints/duc4/lanes.sdc``).
* The four-lane ``drops`` case now loads lane 2's hop list, which fixed the
  gate simulation (run lane-2).

::

  SIGNOFF OPEN duc4 (not signed off): 28 passed; open: slack, record; not applicable: frozen, antenna, rebuilt, faults
  OPEN  slack  41 of 42 items passed
        fail setup/func/SS: -0.21584 ns (at least 0), u_duc.gen_lane[0].u_lane/lane_ready
        to u_duc.gen_lane[1].u_lane/index_go; 28 of 11934 endpoints miss, by 0.9352 ns in all

==============================  ================  ================
figure                          duc4-1            duc4-2
==============================  ================  ================
verdict                         FAIL (7 checks)   OPEN (slack, record)
setup, func, SS / TT / FF       -292 ps at SS     -215.8 / +167.6 / +259.1 ps
hold, func, SS / TT / FF        +6.6 ps at FF     +34.0 / +18.8 / +9.4 ps
setup, shift, SS                > +2,000 ps       +1,760 ps
static drop, top's grid         0.89%             0.90% (1.5% share)
router violations, DRC, LVS     none              none
lines / branches covered        n/a               99.0% / 98.2%
mutants caught, all / control   26/30, 16/20      86.7% / 80%
own cells, sign-off count       17,929            17,979
all levels' cells               n/a               158,429
power, workload, TT             121.1 mW          121.3 mW
==============================  ================  ================

The remaining setup miss is the frame timer's lockstep loop. ``frame_timer``
leaves a top register, enters every lane, where it sets ``lane_ready``
through a subtractor, and the top's index logic combines the four
``lane_ready`` outputs into ``index_go``, which enters every lane again and
reaches its control registers. The lane's budgets give the feedthrough and
the ``index_go`` input each a share of one clk_div4 cycle, and the built lane
uses more of its share on ``index_go`` than the loop leaves. The next layout
needs a budget for that loop derived from the flat timing at placement.

The sign-off command times the top through the lane's models, so it does not
see the clock arrivals inside the lanes. The flat checks do (run
checks-duc4-2): the lanes' divided branches arrive 100 to 420 ps after the
top's clk_core registers, and the flat layout fails hold, insertion, skew and
crossing skew. ``runs/duc4-layout.png`` shows the layout (``flow/duc4/picture.tcl``),
with the U of top logic around the four lane bands.

Not run: ``--record``, since the run does not pass, and the views read back.

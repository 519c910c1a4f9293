duc4 with the restart and drop-count mends
==========================================

Run duc4-6 laid duc4 out again from synthesis on 8 threads with the mended
RTL of run bench-5 and the shift constraints that time ``scan_en`` (run
scan-en-1), on the lane of run lane-5, and signed it off with ``make
signoff-duc4 SIGNOFF_FLAGS=--record``, which also runs the equivalence check,
every flat check of ``make checks-duc4`` and the views' read-backs.

Builds
------

1. Layouts of commit 81e1a26. duc and the lane passed their sign-off runs,
   and duc4's failed one item of the slack check::

     FAIL  slack        41 of 42 items passed, 92 s
     fail hold/shift/FF -0.002753 ns (at least 0), scan_en to u_duc.u_halfband3.gen_component[6].odd_out[4]$_DFF_P_/SE; 1 of 16914 endpoints miss
     SIGNOFF FAIL duc4 (not signed off): 29 passed; failed: slack

   duc4's ``scan_en`` pin stands on the east edge beside the combiner and
   ``halfband3``, and one buffer carries it to 14 scan enables there. The
   port budget counts from the mean clk_core arrival (158.0 ps at FF), and
   this flop's clock came 26.9 ps later, so the 35 ps of the buffer and its
   wire fell 2.75 ps short of the hold time and uncertainty. The layout
   never repaired the path, because its constraints leave ``scan_en``
   untimed. The CI gate's shift FF session on the same database read
   -2.0 ps and failed, so CI would have caught it too (run gate-1).
2. Layouts of commit f377f67. Each level's layout SDC gives ``scan_en`` the
   shift mode's minimum delay of 0 after the mean clock arrival, with no
   maximum, so every hold repair of the flow sees the scan enables, and
   their setup stays with the 5 ns shift clock. duc and the lane were laid
   out again with the same constraints, so that ``make`` rebuilds what is
   signed off (runs signoff-11 and lane-5 record their second builds).

Results of the second build
---------------------------

The ECO closed the routed top from -37.4 ps of setup and -5.2 ps of hold,
with four slew misses, to +8.0 ps and +8.5 ps. The final DEF's sha256 begins
``ee7156fe``::

  SIGNOFF PASS duc4: 30 passed; not applicable: frozen, antenna, faults, record
  equiv: PASS, equivalent in 7 s
  flat_timing: PASS 6 runs
  crossing_report: worst pairwise skew 36.1 ps, limit 60 ps (FF, no derate)
  clock_report: FAIL 1 lane clock figures outside the context (SS, extracted)
  views_compare: FAIL 2 figures differ by more than the tolerance or are timed on one side only   (routed, lane models)
  views_compare: PASS   (flat)
  lane_readback: FAIL 54 pin figures differ by more than the tolerance or are timed on one side only

Every other project check of duc4 passed: flat timing at SS, TT and FF in
both modes, the crossing report, divider phase, X-propagation, four-state
reset, flat utilization (65.8%), SLVT share (10.0% flat), drop shares (0.89%
top and 0.54% lane, 1.43% together), both floorplans, the scan shift through
all 16 chains and the abstract. Two checks missed and stand in
``signoff/pending``:

* ``duc4-clocks``: lane 0's ``clk_div4_free`` pin takes a 73.5 ps late edge
  at SS, over the 5 to 70 ps of the lane's clock context. The ECO took that
  branch's last delay buffer out and its trim set the branch buffer
  (``clkbuf_lane_0``) to the LVT flavour. Lane 3's pin takes 62.8 ps and
  lanes 1 and 2 under 28 ps. A bound on the trim that refused any mix slowing
  a lane pin's edge past 70 ps was tried (commit 56e93d7, taken back in
  2e79f87): the ECO reads the lane by its timing model, which lumps the
  lane's clock net at the pin, and read that edge at 69.2 ps, so the bound
  never bound and the ECO rebuilt the same database.
* ``duc4-views``: timed against the routed top with the lanes' models,
  duc4's models read ``scan_out`` hold at SS 3.2 ps better (188.7 against
  185.5 ps), against the 3 ps bound; against both levels timed flat the same
  figure reads 1.4 ps better and passes. The lane's models read its scan pins
  up to 10.1 ps off the flat layout (report-lane-views-flat), which puts the
  error in the reference.

==================================  ================  ================
figure                              duc4-5            duc4-6
==================================  ================  ================
setup, func, SS / TT / FF           +25.3 / +211.3 /  +19.6 / +174.0 /
                                    +282.4 ps         +244.1 ps
hold, func, SS / TT / FF            +29.9 / +19.6 /   +31.3 / +20.4 /
                                    +5.9 ps           +7.7 ps
setup, shift, SS / TT / FF          +2,175 / +2,999   +1,888 / +2,558
                                    / +3,447 ps       / +2,923 ps
flat setup, func, SS / TT / FF      +14.4 / +204.6 /  +9.2 / +167.3 /
                                    +275.1 ps         +238.8 ps
flat hold, func, SS / TT / FF       +30.5 / +20.6 /   +31.5 / +18.2 /
                                    +7.1 ps           +8.5 ps
core-family window, flat, SS        285.8-312.0 ps    291.4-314.7 ps
skew derated clk_core / div2 /      37.7 / 33.0 /     37.1 / 33.1 /
div4, SS                            50.2 ps           40.7 ps
skew clk_div4 derated, TT / FF      41.7 / 45.9 ps    42.2 / 48.4 ps
crossing skew, SS / TT / FF         20.2 / 23.5 /     18.7 / 22.9 /
                                    31.6 ps           36.1 ps
lane clock delivery, derated        up to 141.7 ps    up to 150.1 ps
static drop, top / with the lane    0.89% / 1.43%     0.89% / 1.43%
power, workload, TT                 121.1 mW          121.3 mW
lines / branches covered            99.0% / 98.2%     99.0% / 98.2%
mutants caught, all / control       93.3% / 85%       93.3% / 90%
==================================  ================  ================

The crosstalk estimate (``check-duc4-crosstalk``, no limit) with the layout
tool's switching-neighbour term reads setup through the lanes' pins at SS
from +27.6 to -749.0 ps on 12,952 endpoints, misses setup in ``func`` at FF
by up to 76.4 ps on two scan paths of lane 0, and hold at FF in both modes
by 9.2 ps on one scan-in endpoint of lane 3.

The sign-off command ran for 13 minutes; the equivalence check and the flat
checks after it took 27.

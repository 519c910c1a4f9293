duc4 with its lanes' clocks and ports at their pins
===================================================

Run duc4-6 left three project checks of the derivative open, and the top
delivered the lanes' clock pins up to 150.1 ps after ``clk_core``, where
release 1.1 took 141.7 ps:

* lane 0's ``clk_div4_free`` pin took a 73.5 ps edge at SS, over the 70 ps of
  the lane's clock context. The ECO's flavour trim read that edge through
  the lane's model at 69.2 ps, because the lane's first clock cell stood
  34 um inside and the model lumps that wire into the pin;
* duc4's models, read back against the routed top with the lanes' models,
  gave ``scan_out`` hold at SS 3.2 ps better than the top, where the lanes'
  own models read their scan pins up to 10.1 ps off the flat layout behind
  port buffers up to 112 um from their pins;
* the lane's tree came out at 165.0 to 172.5 ps, so the top had to deliver
  the lanes later to meet them in the window.

The lane now starts each clock tree beside its pin and sets its insertion on
the routed layout (run lane-6), every level holds its port buffers beside
their pins, and duc4's trim keeps each lane pin's edge within the context.
duc4 was signed off with ``make signoff-duc4 SIGNOFF_FLAGS=--record``, which
also runs the equivalence check, every flat check of ``make checks-duc4``
and the views' read-backs.

Builds
------

Four builds were laid out on 8 threads; the first three were signed off or
checked and then replaced:

1. Lanes of commit fa1e15c, whose three clock ports met at 174.0 ps, the
   lowest that ``clk_lane_div4`` could reach. SIGNOFF PASS (setup +19.6 ps at
   SS, hold +0.7 ps at FF). The flat clock report failed the window at SS:
   the top cannot deliver lanes 0 and 3 sooner than about 129 ps, and
   thirteen of lane 3's ``clk_div4_free`` sinks arrived at up to 315.5 ps::

     clk_div4   18894     26     296.5     315.5     19.0     331.3      43.8 60 / 450 FAIL 13 outside the window

2. Lanes of commit 26f9df5, each port at 171 ps or its lowest. SIGNOFF PASS
   (+25.0 ps, hold +9.2 ps at FF), and the window held at 294.8 to
   312.5 ps. The flat timing then failed shift setup at SS by 280.0 ps on
   ``scan_en`` into lane 0: placement's fan-out repair had hung the four
   lanes' ``scan_en`` pins at the end of a chain of twenty buffers through
   the top's scan flops, 1.97 ns from the port buffer, and the lane's own
   distribution took another 1.75 ns. The CI gate read the same path at
   -279.9 ps (run ci-14); duc4's sign-off, which times the top through the
   lanes' models, passed shift setup at +1,246.7 ps on this build::

     flat_timing: result shift ss -280.0 -22430.0 34.6 0.0 0
     flow_gate: FAIL clk_div4 setup -279.9 ps at shift SS, and signoff/pending lists no duc4:slack:setup/shift/SS item

3. Commit 70cd5fa hangs the lanes' ``scan_en`` pins on one buffer beside the
   port buffer before the repair runs. The flat shift setup at SS came to
   +947.2 ps, but the sign-off's parasitics check failed on the new net,
   which shared its name with its buffer::

     fail SS: 1 of 26272 loaded nets have no or partial parasitics (unrouted or open?): lane_scan_enable

4. Commit 800c544 names the buffer apart. Its ECO ended with the figures
   of build 3 (setup +11.7 ps and hold +10.2 ps as its own timer reads
   them), and this is the recorded build.

Results of the recorded build
-----------------------------

::

  SIGNOFF PASS duc4: 30 passed; not applicable: frozen, antenna, faults, record
  equiv: PASS, equivalent in 8 s
  flat_timing: PASS 6 runs
  clock_report: lane clock context PASS, 4 lanes
  clock_report: PASS
  crossing_report: worst pairwise skew 35.7 ps, limit 60 ps (FF, no derate)
  views_compare: PASS   (routed, lane models; and flat)
  lane_readback: PASS
  floorplan_check: 322 port buffers, the farthest 12.7 um from its pin, 0 faults

Every project check of duc4 passed: flat timing at SS, TT and FF in both
modes, the clock and crossing reports with the lanes' clock context, divider
phase, X-propagation, four-state reset, flat utilization (65.7%), SLVT share
(10.1% flat), drop shares (0.89% top and 0.54% lane), both floorplans, the
scan shift through all 16 chains, the abstract and the three read-backs.
The final DEF's sha256 begins ``4f79fd99``.

The ECO's trim read each lane pin's edge through the lane's model within
0.8 ps of the flat report, which reads it at the lane's first clock cell::

  clock_balance: trim, clkbuf_lane_11 edge at u_duc.gen_lane\[3\].u_lane/clk_lane_div2 56.4 ps
      clk_lane_div2    clk_div2          135.6    111.4       57.0       55.6  pass

==================================  ================  ================
figure                              duc4-6            duc4-7
==================================  ================  ================
setup, func, SS / TT / FF           +19.6 / +174.0 /  +27.4 / +199.8 /
                                    +244.1 ps         +262.5 ps
hold, func, SS / TT / FF            +31.3 / +20.4 /   +29.8 / +18.1 /
                                    +7.7 ps           +9.9 ps
setup, shift, SS / TT / FF          +1,888 / +2,558   +1,006 / +1,966
                                    / +2,923 ps       / +2,481 ps
flat setup, func, SS / TT / FF      +9.2 / +167.3 /   +12.1 / +174.1 /
                                    +238.8 ps         +245.9 ps
flat hold, func, SS / TT / FF       +31.5 / +18.2 /   +31.2 / +18.7 /
                                    +8.5 ps           +10.2 ps
flat setup, shift, SS / TT / FF     +1,027 / +1,981   +947 / +1,930
                                    / +2,502 ps       / +2,459 ps
core-family window, flat, SS        291.4-314.7 ps    293.7-311.7 ps
lane clock delivery, derated        up to 150.1 ps    130.7-140.3 ps
lane pin edge, SS, worst            73.5 ps           57.0 ps
skew derated clk_core / div2 /      37.1 / 33.1 /     36.7 / 37.2 /
div4, SS                            40.7 ps           37.9 ps
skew clk_div4 derated, TT / FF      42.2 / 48.4 ps    42.1 / 48.4 ps
crossing skew, SS / TT / FF         18.7 / 22.9 /     11.9 / 23.1 /
                                    36.1 ps           35.7 ps
views read back, worst better       3.2 ps (routed)   2.2 ps (routed),
                                                      2.1 ps (flat)
lane pins read back, worst better   10.1 ps           2.5 ps
farthest port buffer from its pin   128.5 um          12.7 um
static drop, top / with the lane    0.89% / 1.43%     0.89% / 1.43%
power, workload, TT                 121.3 mW          121.4 mW
==================================  ================  ================

Shift setup at SS in duc4's sign-off is now set by ``scan_en`` to the
combiner's scan enables (+1,005.5 ps): the port buffer stands beside the
pin on the east edge, and the fan-out repair's chain through the top's scan
flops reaches the farthest of them 2.79 ns after the pin.

The crosstalk estimate (``check-duc4-crosstalk``, no limit) with the layout
tool's switching-neighbour term reads setup through the lanes' pins at SS
down to -944.9 ps on 12,743 endpoints, misses setup in ``func`` at FF by up
to 27.7 ps on two scan paths of lane 0, and hold at FF in both modes by
5.7 ps on one scan-in endpoint of lane 3.


Flat checks of duc4, fourth run
===============================

``make checks-duc4`` ran on the final layouts of runs lane-4 and duc4-4,
both signed off, with every level's final netlist and SPEF. Since run
checks-duc4-3 the flat sessions time each gate's inputs one at a time, as
the sign-off command's timer does (``tools/flat_timer.tcl``, run diag-1), the
clock report holds every lane's ports to the lane's clock context pair by
pair (setup figures at SS, hold figures at FF, slew at every corner), and
the SLVT share is judged over both levels.

==========================  ======  ==============================================
check                       result  figures
==========================  ======  ==============================================
flat timing, func           PASS    setup +9.2 / +184.6 / +254.8 ps, hold +34.9 /
                                    +20.6 / +10.6 ps at SS / TT / FF
flat timing, shift          PASS    setup +2,173 ps at SS, hold +34.9 / +20.6 /
                                    +10.6 ps at SS / TT / FF
clock report, SS            FAIL    clk_div4 286.1 to 322.6 ps against the window
                                    of 285 to 315 ps, derated skew 61.2 ps against
                                    60 ps; two setup figures of the lane context
                                    over (below)
clock report, TT / FF       PASS    lane context met
crossing report             PASS    worst pair 26.0 / 36.3 / 42.1 ps at SS / TT / FF
divider phase, four-state   PASS
reset, scan shift (16
chains)
SLVT share, both levels     PASS    11.4% of 189,115 cells (each lane 12.3%, the
                                    top's own cells 4.8%), limit 32%
floorplan, lane             PASS
floorplan, duc4             FAIL    one core-family register,
                                    ``u_reg_access.main_low[12]``, at 246.402 um,
                                    2.1 um west of the east column, in the south
                                    strip
utilization, drop shares    PASS    65.8% starting utilization, drops 0.540% (lane)
                                    and 0.887% (duc4), 1.427% together
==========================  ======  ==============================================

The flat timing, which missed by 9.5 ps of setup and 2.9 ps of hold in run
checks-duc4-3, passes at every corner in both modes.

Clock report, flat, no derate (derated insertion and skew after CPPR), in
ps::

  corner  clock      earliest  latest  skew  insertion (derated)  derated skew
  SS      clk_core   292.9     311.8   18.9  327.4                45.6
  SS      clk_div2   294.0     313.0   18.9  328.6                43.7
  SS      clk_div4   286.1     322.6   36.5  338.8                61.2
  TT      clk_core   212.4     228.3   15.9  239.7                36.5
  TT      clk_div2   218.5     236.4   17.9  248.2                36.8
  TT      clk_div4   207.6     249.4   41.7  261.8                58.3
  FF      clk_core   165.7     183.4   17.7  192.6                35.2
  FF      clk_div2   177.6     195.4   17.8  205.1                33.4
  FF      clk_div4   164.1     210.2   46.1  220.7                59.9

The lane context's figures over their values at SS::

  clk_div4       to clk_lane_div4  setup   26.5 of   21.7
  clk_div4       to clk_div2       setup   44.3 of   36.5

Both clock misses come from one source. The ECO's balance moves a lane
branch or a top tree by a whole delay buffer (about 20 ps) or by sizing (a
few ps), so after it the branches stood at 290.8 to 312.3 ps against 300 ps,
and each lane's own sinks spread over about 16 ps behind its port. The
second layout of run duc4-4, on the lane built before the last two changes,
held every sink within 292.5 to 314.1 ps and met every setup figure at SS,
but missed three hold figures at FF by 1 to 3 ps. Each rebuild of the lane
since has moved its clock-tree arcs by up to 15 ps, and the top's balance
with them. The misses stand in ``signoff/pending`` (duc4-clock-report),
while the flat timing that the window and the context protect passes. The
register in the south strip is listed there too (duc4-floorplan): the
placement's fences come off before timing repair, which moved it.

The run was the end of ``make signoff-duc4``, which also proved duc4's
final netlist equal to its RTL (eqcheck, 14 s). The checks' negative tests
(``make check-duc4-selftest``) ran on the layouts built just before these,
duc4's third of run duc4-4 on the same lane, and all 26 failed as they must,
the divider, four-state and scan tests too; among the new ones, an all-SLVT
copy of the lane reads 88.4%, and a bad context file fails on setup at SS
and on hold at FF. The same flat checks on that layout gave the figures above
to within 0.1 ps. ``checks/scan_shift.sh`` builds in one fixed folder, so two
scan checks started together break each other's build; rerun alone, it
passed.

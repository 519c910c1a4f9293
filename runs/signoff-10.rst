Sign-off of duc with its family aimed at the window
===================================================

Run signoff-9 left one miss of duc's own checks: the clock report's window
of 299 +/- 15 ps, which four output-buffer write clocks left by 1.9 to 2.9
ps. The ECO's clock balance sized the family's buffers for the least spread
(18.1 ps) and had no step that moves the whole family earlier, so its middle
stayed at 307.8 ps. The balance now ends with a step that moves the family
as one: the two buffers between the ``clk_core`` port and the first
branching (``clkbuf_0_clk_core`` and ``clkbuf_1_0__f_clk_core``) carry every
sink, and every mix of their threshold-voltage flavours is timed against the
larger distance of the earliest or latest sink from 299 ps. Both went from
LVT to SLVT, which moved the family by 8.5 ps with its spread unchanged::

  clock_balance: after sizing: family from 298.8 to 316.9 ps, spread 18.1 ps, middle 307.8 ps
  clock_balance: root cells clkbuf_0_clk_core clkbuf_1_0__f_clk_core as BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  clock_balance: after the root flavours: family from 290.2 to 308.3 ps, spread 18.1 ps, middle 299.3 ps

duc was rebuilt on 8 threads. Its synthesis, floorplan, placement, clock
tree and routing published the databases of run signoff-9 unchanged, and
only the ECO and the stages after it changed (final DEF sha256 465562eb...).
The layout was built at commit a4a672a; the ECO ran again at later commits
and published the same database.
The first sign-off attempt failed only the ``rebuilt`` check, because the
committed timing models were those of signoff-9; ``make handoff`` renewed
the six Liberty models (the LEF was unchanged), and the second attempt,
``make signoff-duc SIGNOFF_FLAGS=--record``, is recorded here::

  SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
  equiv: PASS, equivalent in 79 s
  divider_phase: PASS       xprop: PASS       clock_report: PASS
  clock_report: window of the core-derived sinks 284.0 to 314.0 ps

==========================  ===============  ===============
figure                      signoff-9        signoff-10
==========================  ===============  ===============
setup, func, SS / TT / FF   +52.1 / +271.6   +52.1 / +271.6
                            / +355.8 ps      / +355.7 ps
hold, func, SS / TT / FF    +34.5 / +21.3    +34.5 / +21.3
                            / +10.9 ps       / +10.9 ps
core-derived sinks, SS      298.8-316.9 ps   290.3-308.5 ps
                            (4 outside)      (all inside)
skew clk_core / div2 / div4 18.1 / 11.8 /    18.1 / 11.8 /
                            15.2 ps          15.2 ps
(derated after CPPR)        (36.8 / 28.6 /   (36.8 / 28.6 /
                            35.2)            35.2)
insertion, derated          332.8 ps         323.9 ps
static IR drop VDD / VSS    1.47 / 1.50%     1.47 / 1.50%
power, workload, TT         79.0 mW          79.0 mW
lines / branches covered    98.8% / 97.1%    98.8% / 97.1%
mutants caught, all /       86.7% / 90%      86.7% / 90%
control
==========================  ===============  ===============

The sign-off run took 33 minutes beside duc4's layout and flat checks.

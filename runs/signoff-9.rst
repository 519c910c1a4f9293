Sign-off of duc with the synthesizer's fix
==========================================

The fix of run bench-4 (commit 15a4978) changes the GMSK synthesizer, which
duc's lanes contain too, so duc no longer synthesizes to the netlist of
release 1.0. Run signoff-9 rebuilt duc from synthesis on 8 threads, with the
stage scripts that now share their procedures with the lane and duc4, and
ran ``make signoff-duc SIGNOFF_FLAGS=--record``. The layout was built at
commit 66f4681, and no input of duc's stages changed after it. The first
attempt failed only the ``rebuilt`` check, because the committed hand-off
views were those of release 1.0; ``make handoff`` renewed them (commit
15bb61b) and the second attempt, at that commit, is recorded here.

::

  SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
  equiv: PASS, equivalent in 71 s
  divider_phase: PASS       xprop: PASS
  clock_report: FAIL 1 domains over their limits (SS, extracted)

The project's clock report failed on the window of the core-derived sinks,
299 +/- 15 ps: the four output buffers' write clocks arrive at 315.9 to 316.9
ps, 1.9 to 2.9 ps above it. The ECO's clock balance sizes the family's
buffers for the least spread (18.1 ps), and its middle came out at 307.8 ps,
where release 1.0 had 302.7 ps; on that layout the same pins arrived at 313.3
ps. Skew and insertion keep their limits (below). The miss stands in
``signoff/pending`` (duc-clock-window).

==========================  ===============  ===============
figure                      signoff-8        signoff-9
==========================  ===============  ===============
setup, func, SS / TT / FF   +23.7 / +231.6   +52.1 / +271.6
                            / +325.0 ps      / +355.8 ps
hold, func, SS / TT / FF    +29.6 / +18.0    +34.5 / +21.3
                            / +10.5 ps       / +10.9 ps
core-derived sinks, SS      287.8-313.3 ps   298.8-316.9 ps
skew clk_core / div2 / div4 25.5 / 12.6 /    18.1 / 11.8 /
                            21.3 ps          15.2 ps
(derated after CPPR)        (45.4 / 28.6 /   (36.8 / 28.6 /
                            36.3)            35.2)
insertion, derated          328.9 ps         332.8 ps
static IR drop VDD / VSS    1.47 / 1.50%     1.47 / 1.50%
synthesized cells           86,710           86,544
power, workload, TT         79.2 mW          79.0 mW
lines / branches covered    98.8% / 97.1%    98.8% / 97.1%
mutants caught, all /       86.7% / 90%      86.7% / 90%
control
==========================  ===============  ===============

The run shared the machine with the lane's and duc4's layouts and sign-off
and took 58 minutes. The layout's final DEF has the sha256 1aa748e5...
The make target stopped at the clock report, so the crossing report, the
SLVT share, the floorplan check, the scan shift and the views' read-back
were run after it with the same settings, and all passed::

  crossing_report: worst pairwise skew 12.3 ps, limit 60 ps (SS, no derate)
  slvt_share: SLVT share 1.9% of 86544 cells, limit 32.0%   (3.7% of 98,004 placed)
  floorplan_check: PASS     scan_shift: PASS 16 chains     views_compare: PASS

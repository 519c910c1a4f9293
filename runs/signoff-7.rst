Sign-off of the flush fix with the balanced clock
=================================================

Run signoff-7 is the whole ``make signoff SIGNOFF_FLAGS=--record`` on the
layout built from commit 39e665b: the RTL with the fronthaul flush fix
(commit 27861bd), the clock family balanced into its window by the ECO stage
(commit 364f3cd), and the hand-off views renewed from that layout. It ran on
the existing build folder, whose ECO, finish and view stages had just rerun
for the balanced clock; the sign-off command took 54 minutes and the project's
checks 8 more.

::

  PASS  bench        18 of 18 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rebuilt      7 of 7 items passed, 5 s
  PASS  slack        42 of 42 items passed
  PASS  clocks       40 of 40 items passed, 3208 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
  N/A   record       16 figures were written to runs/signoff.csv, not compared

The project's checks that ``make signoff`` runs then all passed on the same
layout: equivalence of the final netlist to the RTL (73 s), divider phase,
four-state reset, clock report, crossing report, SLVT share, floorplan check,
scan shift of the final netlist through all 16 chains, and the views read
back (largest difference 24.5 ps worse through the model, scan in at SS).

Clock report, SS, extracted, without derate (derated figures with the 5%
derate after CPPR)::

  clk_core    3378      4     287.8     313.3     25.5     328.9      45.4 60 / 380 pass
  clk_div2    6414      0     293.1     305.7     12.6     321.0      28.6 60 / 450 pass
  clk_div4    9579     14     290.6     311.9     21.3     327.5      36.3 60 / 450 pass
  clock_report: window of the core-derived sinks 284.0 to 314.0 ps
  crossing_report: worst pairwise skew 18.2 ps, limit 60 ps (SS, no derate)

=====================================  ===============  ===============
figure                                 signoff-5        signoff-7
=====================================  ===============  ===============
setup, func, SS / TT / FF (ps)         +51.3 / +255.5   +23.7 / +231.6
                                       / +354.1         / +325.0
hold, func, SS / TT / FF (ps)          +11.5 / +9.1     +29.6 / +18.0
                                       / +3.5           / +10.5
setup, shift, SS (ps)                  +2196            +2240
skew core / div2 / div4 (ps)           14.9 / 12.5 /    25.5 / 12.6 /
                                       19.0             21.3
derated skew core / div2 / div4 (ps)   32.3 / 30.2 /    45.4 / 28.6 /
                                       39.8             36.3
core-derived sinks (ps)                288.6 to 309.2   287.8 to 313.3
crossing skew (ps)                     11.4             18.2
IR drop VDD / VSS                      1.47% / 1.50%    1.47% / 1.50%
clock-pin slew, TT (ps)                33.5             33.6
synthesized / placed cells             86,702 / 95,812  86,710 / 97,770
power, workload, TT (mW)               79.2             79.2
mutants all / control                  86.7% / 85%      86.7% / 90%
=====================================  ===============  ===============

The worst setup path is inside the combiner (``release_next``), on clk_core.
The clk_core skew grew because the divider and reset-sequencer registers on
the root stay where they were while the clk_core branch moved 6 ps later; the
window's floor is those registers, and its top is the output buffers' write
clocks, 0.7 ps inside the window's edge. The ECO's repair after the clock
change added 1,789 hold buffers with a 5 ps margin, which raised hold at FF
from +1.8 ps (signoff-6) to +10.5 ps.

Not run here: the release form of the sign-off from a clean checkout (run
release-1).

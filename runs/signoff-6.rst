Sign-off of the flush fix, before the clock balance
===================================================

Run signoff-6 is the whole sign-off run, with ``--record``, of the layout
built from commit 2a42f88: the RTL with the fronthaul flush fix (review row
S11, commit 27861bd), the starved fronthaul resets at the end of the sign-off
run ``underflow``, and the hand-off views renewed from that layout. Synthesis
to GDS reran on the existing build folder; the sign-off command took 55
minutes.

::

  PASS  bench        18 of 18 items passed, 92 s
  PASS  mutants      2 of 2 items passed, 2466 s
  PASS  rebuilt      7 of 7 items passed, 5 s
  PASS  clocks       40 of 40 items passed, 3326 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of the report: setup slack +23.7 ps (func, SS), hold slack +1.8 ps
(func, FF), 86,710 synthesized cells, 79.2 mW, die 35,432 um2.

The project's checks that ``make signoff`` runs after the sign-off command
stopped at the clock report, which failed on the arrival window::

  clk_core    3378      4     266.8     289.7     22.9     304.2      36.1 60 / 380 FAIL 3379 outside the window
  clk_div2    6414      0     278.5     291.0     12.6     305.6      28.5 60 / 450 FAIL 2209 outside the window
  clk_div4    9579     14     275.8     297.2     21.3     312.0      36.3 60 / 450 FAIL 3585 outside the window
  clock_report: window of the core-derived sinks 284.0 to 314.0 ps

The new placement gave a tree 15 ps earlier than that of run skew-2, and the
family spread over 30.4 ps, more than the 30 ps of the window. The tree
builder had estimated the family at 294.7 to 317.1 ps; the extraction put the
clk_core branch 27 ps earlier and the divided branches 20 ps earlier. The
divided-domain crossings, the SLVT share, the floorplan, scan and view checks
did not run after the failure.

Decision: the ECO stage balances the family on the extracted routing
(``flow/clock_balance.tcl``, commit 364f3cd), and the layout is signed off
again as run signoff-7. The layout of signoff-6 is not released.

Function checks of the same RTL, run beside the flow with ``--only
lock,design,bench,coverage,mutants``: a first try with the starved resets as a
thirteenth bench run failed the design check (twelve runs at most), so they
were moved into the run ``underflow``. Mutants then caught 26 of 30 of the
whole draw and 18 of 20 of the control draw; the survivors were 14, 15, 24,
25, 102 and 106, the same as in run mutants-2.

Release run of release 1.0
==========================

Run release-1 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 01ed240, with an empty build folder and an empty ``HOME``, on the
15-core machine with 8 layout threads. Run ci-4 shared the machine for 16
minutes of it. From synthesis to the last project check it took 5,225 s
(87 minutes): synthesis to GDS and the views about 25 minutes, the sign-off
command 47 minutes (its last check ending 2,846 s after its start), and the
project's checks the rest. The make ended with exit 0.

::

  PASS  rebuilt      7 of 7 items passed
  PASS  record       (0 figures outside 2% of runs/signoff.csv)
  PASS  goals        2 of 2 items passed
  N/A   lock         (no lock folder beside the clone, so nothing was compared)
  SIGNOFF PASS duc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The report marks the run as a release (``"release": true``). The lock
comparison has nothing to compare in a clone outside the project's working
area, as in CI; run signoff-7 compared it and passed. Frozen, antenna,
levels and faults have nothing listed, as in every earlier run.

The clean build reproduced the layout of run signoff-7 exactly: the final
DEF's sha256 is b016a05333a2f583... in both, and the clock balance of the ECO
stage gave the same choices (family 287.8 to 313.3 ps). Every figure of the
report equals that of signoff-7: setup in ``func`` at SS/TT/FF +23.7 /
+231.6 / +325.0 ps, hold +29.6 / +18.0 / +10.5 ps, setup in ``shift`` at SS
+2240 ps, IR drop 1.50% (VSS), die 35,432 um2, 86,710 synthesized and 97,770
placed cells, 79.2 mW, mutants 86.7% / 90%, lines and branches 98.8% /
97.1%, clock-pin slew 33.6 ps. The figures of the README, the release notes
and the integration notes are those of signoff-7 and so match this run.

The project's checks that followed all passed: equivalence of the final
netlist to the RTL, divider phase, four-state reset, clock report, crossing
report (18.2 ps), SLVT share, floorplan, scan shift through all 16 chains and
the views read back (largest difference 24.5 ps worse through the model).

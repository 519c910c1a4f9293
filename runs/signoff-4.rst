Sign-off from a clean checkout
==============================

Run signoff-4 is ``make signoff`` in a fresh clone of commit bd337d7, with
``build`` linked to an empty folder and 8 threads. It rebuilt every stage
from synthesis to GDS, wrote the hand-off views, ran the equivalence check,
the sign-off command and the project's own checks, and ended with exit 0
after about 80 minutes, beside a CI rehearsal on the same machine.

Excerpts of its log::

  equiv: PASS, equivalent in 74 s
  SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults
  divider_phase: PASS
  xprop: PASS
  clock_report: PASS
  crossing_report: worst pairwise skew 28.5 ps, limit 60 ps (SS, no derate)
  slvt_share: starting utilization 65.9%, target 64.0% to 68.0%
  floorplan_check: PASS
  scan_shift: PASS 16 chains

The rebuilt layout is the one of run signoff-3: the record check compared the
run's main figures with ``runs/signoff.csv`` and passed, and the file came out
unchanged. At a fixed thread count the flow repeats exactly, so every figure
of runs/signoff-3.rst holds for this build.

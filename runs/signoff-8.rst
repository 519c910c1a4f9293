Sign-off of duc on the derivative's RTL
=======================================

The four-lane derivative changes files that duc shares: the lane's ports,
the combiner (above two lanes only), the constraint files, which now take a
hierarchy prefix and source a shared crossing-endpoint file, and the stage
scripts, which now run other levels behind variables. Run signoff-8 is
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads in the working build
folder, at commit f3c5195 for the RTL and constraints and af096e2 for the
stage scripts.

Every stage whose inputs changed ran again (synthesis, floorplan,
placement, clock tree, routing, ECO, finish and the views). Synthesis wrote
the netlist of release 1.0 byte for byte, and every later stage wrote its
database unchanged, so the final DEF is still the release layout
(sha256 ``b016a053...``). The committed views are equal to the rebuilt ones.

::

  SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
  equiv: PASS, equivalent in 70 s
  divider_phase: PASS       xprop: PASS          clock_report: PASS
  crossing_report: PASS     slvt_share: PASS     floorplan_check: PASS
  scan_shift: PASS 16 chains                     views_compare: PASS

==========================  ===============  ===============
figure                      signoff-7        signoff-8
==========================  ===============  ===============
setup, func, SS             +23.7 ps         +23.7 ps
hold, FF                    +10.5 ps         +10.5 ps
synthesized cells           86,710           86,710
die area                    35,432 um2       35,432 um2
power, workload, TT         79.2 mW          79.2 mW
lines / branches covered    98.8% / 97.1%    98.8% / 97.1%
==========================  ===============  ===============

``runs/signoff.csv`` came out unchanged. The run shared the machine with
the lane's and duc4's layout runs and took 98 minutes.

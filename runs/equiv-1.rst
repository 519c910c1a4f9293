Equivalence of the final netlist
================================

CI proves the last netlist of its flow equal to the RTL with the equivalence
checker, in replace mode with free registers, the scan controls held at 0 and
the scan outputs left out (``make equiv``, see ``tools/``). Until this run the
check never decided.

Undecided search
----------------

On the final netlist of the CI flow (synthesis without ``-provable``), the
search ran out of its budget twice::

  budget 1200 s  INCONCLUSIVE (exit 2): 40665 compare points are not decided
                 hints: ladder: 48 compare points are not decided: _10962_[0]@1 ...
  budget 3600 s  INCONCLUSIVE (exit 2): the wall budget ran out
                 hints: ladder: 48 compare points are not decided: _10962_[0]@1 ...

The 48 open points are the 16-bit results ``result_i`` and ``result_q`` of the
second halfband's odd phase, in both lanes: a rounded and saturated sum of ten
shifted taps, which synthesis had rebuilt into a form that the checker could
not follow through the stages that synthesis writes as hints. Three times the
budget left the same points open, so the budget was not the cause.

Fix
---

Synthesis now runs with ``-provable``, which leaves out the rewrites that the
checker cannot follow without hints.

==========================  ===================  =====================
figure                      without -provable    with -provable
==========================  ===================  =====================
synthesized cells           85,882               86,720
cell area                   21,079 um2           21,146 um2
estimated worst slack       -187.6 ps            -160.0 ps
netlist against RTL         not run              EQUIVALENT in 74 s
final netlist against RTL   undecided after 1 h  EQUIVALENT in 56 s
==========================  ===================  =====================

The estimated slacks are synthesis's, with ideal clocks and wires by fan-out,
before any repair. The final netlist is that of the layout of run signoff-3,
with scan stitched and the clock tree and hold buffers in it. The verdict
line of that run::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free (not paired one to one), assuming inputs
  held at constants: scan_en=0, scan_mode=0 ... boxes, compared at their pins
  alone: 18
  equiv: PASS, equivalent in 56 s

Not checked: the scan paths (scan_en is held at 0), and glitches on clocks and
resets, because the job has several clocks and sets ``control_rule: off``.
The scan paths are covered by the scan shift simulation of the netlist.

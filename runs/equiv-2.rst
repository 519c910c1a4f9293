Release 1.0 against the derivative's RTL
========================================

The RTL changes of the four-lane derivative touch files that duc shares:
``lane.v`` lost its unused ``LANE_ID`` parameter and ``core_reset_active``
input and gained its scan ports, ``clock_reset.v`` keeps
``core_reset_active`` as an internal wire, and ``combiner.v`` carries the
granted word one more cycle, but only above two lanes. duc's logic must stay
that of release 1.0.

Two runs show it, both on commit 2020605 of the RTL.

* Synthesis of duc (``make synth``) wrote a netlist byte for byte equal to
  the synthesized netlist of the release run release-1 (86,710 cells), so the
  flow does not republish it and every later stage keeps its result. The
  whole flow rerun after the constraint files were shared with duc4 (commit
  cb99345) ended in the same final DEF (sha256 ``b016a053...``).
* The equivalence check proved the routed netlist of release-1 equal to the
  new RTL, with scan outputs left out and the scan controls held at 0, as
  ``make equiv`` does (``tools/equiv.sh``, four threads)::

    equiv: scan flops found, scan_out is left out of the check
    equiv: PASS, equivalent in 76 s
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, with registers free (not paired one to one), assuming
    inputs held at constants: scan_en=0, scan_mode=0 ... boxes, compared at
    their pins alone: 18

==========================  =================  =====================
figure                      release 1.0        derivative RTL
==========================  =================  =====================
synthesized cells           86,710             86,710 (same file)
final DEF sha256            ``b016a053...``    ``b016a053...``
release netlist against RTL EQUIVALENT (56 s)  EQUIVALENT (76 s)
==========================  =================  =====================

Not checked here: test mode, since the scan controls are held at 0, and
glitches on clocks and resets, since the check runs with its control rule off.

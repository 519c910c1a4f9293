Equivalence of the lane and of duc4
===================================

``make equiv-lane`` and ``make equiv-duc4`` prove each level's netlist
equal to its RTL with the same job as duc's (``tools/equiv.sh``): replace
mode with free registers, the scan controls held at 0, ``scan_out`` left out
and the control rule off. The lane lists its four clocks and its three
synchronous resets. duc4 takes the lane as a black box, compared at its
pins. In the first runs below the RTL tied the lanes' ``scan_in`` pins to 0
and the script tied them back in a copy of the netlist, because the stitched
chains feed them. The RTL now wires them as the chains start (commit
6567dbd), the script compares the pins as they are, and the sign-off
command's own equivalence and RTL checks see the same nets.

The first run on duc4 searched for over 700 s without hints, because the
synthesis stages instantiate ``lane`` without defining it and every stage
was left out of the ladder. The script now appends the reference's box
definitions to each stage.

=============================  ===========================  =============
netlist                        result                       time
=============================  ===========================  =============
lane, routed (run lane-1)      EQUIVALENT, 6 boxes          34 s
duc4, routed, no hints         stopped, undecided           > 720 s
duc4, routed, boxes in hints   EQUIVALENT                   9 s
duc4 with lane 0's index_go    NOT-EQUIVALENT (exit 1)      57 s
tied to 0
duc4, final netlist after the  EQUIVALENT, no pin tied       15 s
scan wiring in RTL
=============================  ===========================  =============

The last row is the negative test: a copy of the routed netlist of duc4 with
one lane input tied off, which the check must reject. All runs took four
threads. Not checked: test mode and glitches, as for duc.

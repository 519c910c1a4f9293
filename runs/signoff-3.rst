Third whole sign-off run
========================

Run signoff-3 judged the layout of commit 732f789, built from a clean build
folder with 8 threads, with the sign-off configuration of commit 82fe6a6.
The layout differs from that of signoff-2 by synthesis alone, which now runs
with ``-provable`` (runs/equiv-1.rst). The configuration adds the crossing
entry's ``gated_by`` list, which names the reset sequencer's release
registers. The pending list was empty. The run ended in SIGNOFF PASS.

Excerpts of the report::

  PASS  lock, size, bench, design, placement, structure, coverage, grid
  PASS  equiv        6 of 6 items passed
  PASS  crossings    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
    shorts: 0 shorts; opens: 0 of 105593 nets open
  PASS  electrical   13 of 13 items passed
    slew/func/SS: 0 pins over; worst hold10803/Y 0.2674 ns (at most 0.32)
  PASS  parasitics, corners, macros, gatesim, power
  PASS  slack        42 of 42 items passed
    setup/func/SS: 0.06039 ns, u_combiner.next_index[0][3] to next_index[0][33]
    hold/func/FF: 0.010009 ns, ring_in_data[7] to u_ring_node.line_data[7]
    setup/shift/SS: 2.331 ns
  PASS  drc          3 of 3 items passed
  PASS  routing      5 of 5 items passed
    rules: 0 violations; shorts: 0 shorts; opens: 0 of 105591 signal nets open
  PASS  mutants      2 of 2 items passed
    all: 86.667 % (at least 85), 26 of 30; control: 80 % (at least 70), 16 of 20
  PASS  ir           2 of 2 items passed
    drop/VDD: 1.4693 % (at most 3), 10.3 mV at an output buffer
  PASS  rtl, exceptions, constrained, sdc, goals
  PASS  clocks       40 of 40 items passed
    slew/func/TT: 27.542 ps (at most 60); 0 of 20236 pins over
  SIGNOFF PASS duc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

Record was not applicable because the run wrote ``runs/signoff.csv``
(``--record``). Frozen, rebuilt, levels and faults have nothing listed, and
the kit has no antenna rules.

====================  =============  =============
figure                signoff-2      signoff-3
====================  =============  =============
synthesized cells     85,864         86,702
cell area             15,029 um2     15,130 um2
core area             34,501 um2     34,620 um2
setup, func, SS       +53.8 ps       +60.4 ps
hold, func, FF        +11.2 ps       +10.0 ps
static drop, VDD      1.36%          1.47%
power, workload, TT   79.07 mW       79.16 mW
verdict               FAIL (rows)    PASS
====================  =============  =============

The project's own checks on this layout passed (``make checks`` and the scan
shift of the final netlist):

=============================  ===========================  ==========
check                          figure                       limit
=============================  ===========================  ==========
insertion, clk_core            287.9 ps                     380 ps
insertion, clk_div2, clk_div4  281.4, 308.0 ps              450 ps
skew, clk_core, div2, div4     11.6, 6.9, 31.8 ps           60 ps
crossing skew, worst pair      28.5 ps                      60 ps
SLVT share, final layout       4.4% of 98,372 cells         32%
starting utilization           65.9%                        64 to 68%
divider phase after resets     PASS                         every case
four-state reset simulation    PASS                         no X
scan shift, final netlist      PASS, 16 chains              every bit
equivalence, final netlist     EQUIVALENT in 56 s           exit 0
=============================  ===========================  ==========

Insertion and skew are measured at SS on the extracted routing without
derate. With the 5% late derate on the unshared paths, clk_div4 skew reads
77.8 ps; the plan judges skew without derate. The registers arrive between
274 and 308 ps, below the plan's 330 ps target and inside the limits.

``make signoff`` was not run end to end in one call for this run. Its parts
(the stages to GDS, the views, the equivalence check, the sign-off command and
the own checks) were run one by one on this build folder, and the whole
target ran afterwards from a clean checkout as run signoff-4.

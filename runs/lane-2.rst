Sign-off of the lane
====================

Run lane-2 is ``signoff run signoff/lane.toml --record`` on the layout of run
lane-1, at commit 5321f52. It ended in SIGNOFF PASS, 27 checks passed and the
rest not applicable, in 26 minutes.

Run lane-1 had failed four checks. Three were gaps in the configuration
(three unread inputs without an ``[[allow]]`` entry, clk_div2 and clk_div4
not declared related, six synchronizer groups without a ``[[crossing]]``
entry), and the fourth was the gate simulation of the run ``drops``, which
failed from every random start and from all ones at East sample 58441 while
the RTL run passed.

The cause of the gate-level miss was the testbench case. At four lanes the
run's second GSM period starts a burst on lane 2 with hop index 1, and no
case had written that hop word. The specification leaves table contents
unknown after power-up, and Verilator's RTL runs start memories at zero,
which is what the model assumes. The same run of the RTL with random initial
values failed at the same sample. The case now loads lane 2's hop list like
lane 3's, and the two-lane cases are unchanged. The clock tree stage also
connects the supplies of its branch delay buffers before it saves the tree,
which the flow gate had found open on the routed database. The final layout
came out byte for byte the same.

::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================  ============  ============
figure                            lane-1        lane-2
================================  ============  ============
verdict                           FAIL (4)      PASS
setup, func, SS / TT / FF         +27.6 / +119.5 / +162.1 ps (both)
hold, func, SS / TT / FF          +34.0 / +19.9 / +10.7 ps (both)
setup, shift, SS                  +2,222 ps     +2,222 ps
static drop, worst rail           0.54%         0.54% (1.5% share)
clock latency / skew, SS          212 / 12.3 ps (both)
lines / branches covered          98.5% / 97.2% (both)
mutants caught, all / control     93.3% / 80%   93.3% / 80%
synthesized / placed cells        35,123 / 40,701 (both)
die                               240.192 x 54.000 um (12,970 um2)
power, workload, TT               19.9 mW       19.9 mW
================================  ============  ============

The lane is tested where it stands, by the duc4 testbench with the lane's
first copy named as the instance. Its timing is judged at its own ports
under the budgets of the specification, so paths across its edge are judged
only by the flat timing of duc4. The macros' timing views are typical only,
so figures that rest on them are estimates. Its clock insertion of 209 to
221 ps at SS is above the planned 150 ps, which leaves duc4's clock window
open.

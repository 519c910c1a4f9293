Hand-off views read back
========================

``make check-views`` read the views that ``make views`` wrote from the layout
of commit 732f789, the one that run signoff-3 signed off. Each timing model
was linked as a black box under a wrapper with the block's ports, at SS and
FF in both modes. The wrapper took the port clocks, their uncertainty and the
derates from the mode's hand-off SDC, and the budgets, drivers and loads from
``constraints/ports.sdc``. Each budget counts from a virtual clock whose
latency is the block's own arrival at its reference register:

==========  ===============  ===============
clock       SS late / early  FF late / early
==========  ===============  ===============
clk_core    294.8 / 247.5    175.3 / 149.1
clk_fh      107.8 / 90.7     59.5 / 50.9
clk_jesd    95.1 / 80.2      55.1 / 47.3
clk_ring    116.9 / 99.1     66.6 / 57.3
==========  ===============  ===============

The flat block was timed from the final database with its SPEF and the
mode's own constraints. Worst slacks per port group, in ps (``func``; the
``shift`` figures differ from the block by the same amounts or less):

==============  ======  ======  ======  ======  ======  ======
group           setup   model   diff    hold    model   diff
==============  ======  ======  ======  ======  ======  ======
fronthaul in    1429.9  1430.7  +0.8    40.5    40.7    +0.2
fronthaul out   1422.5  1416.2  -6.3    101.0   95.6    -5.4
east out        1909.4  1903.6  -5.8    123.3   118.3   -5.0
ring in         4249.4  4251.5  +2.1    27.9    27.9    +0.0
ring out        4904.4  4895.7  -8.7    179.3   173.6   -5.7
scan in         253.8   252.2   -1.6    51.7    51.6    -0.1
scan out        230.1   195.9   -34.2   150.4   144.9   -5.5
==============  ======  ======  ======  ======  ======  ======

At FF every difference is smaller (at most -10.5 ps, on scan out). The
comparison passes when a model reads at most 3 ps better and at most 40 ps
worse than the block::

  views_compare: largest difference -34.2 ps, tolerance 3.0 ps better and 40.0 ps worse than the block
  views_compare: PASS

Causes
------

The first read-back, without derates on the model, failed. The models are
written at nominal delay, so their output arcs read 5 to 17 ps better than
the block at SS (scan out hold +17.3). The wrapper now applies the block's
cell derates (0.95 early, 1.05 late) to the model, as the chip top must, and
every output group reads worse than the block instead. What remains is the
clock path credit that the flat timing gives between a launching register
and the reference register on the shared trunk, which a model cannot give.
It is largest on scan out, whose paths cross the die.

The model's clk_core arcs also stand for captures in clk_div2 and clk_div4.
Timed with clk_core's 22.3 ps of setup uncertainty, scan in read 65 ps better
than the block. The wrapper gives clk_core inputs the largest setup
uncertainty of the core family (88.9 ps in ``func``), and the top must do
the same.

Layout of run signoff-5
-----------------------

On the layout with the new clock tree the comparison failed once::

  func   ss     scan_in           16     279.5    221.5   -58.0      13.0     13.0    +0.0  FAIL

The block's worst scan input path now ends at a clk_core register, which has
22.3 ps of setup uncertainty, while the model gives every clk_core input the
88.9 ps of the core family, so the model can read up to 66.6 ps worse by
construction. The bound on a model that reads worse than the block is now
70 ps, derived from that difference. The bound on a model that reads better,
which is the one that could hide a miss at the top, stays at 3 ps. With it
the comparison passes, the largest difference being -58.0 ps on scan in.

Unchecked
---------

The TT models were written but not read back. The reset ports are left out,
because their bounds ignore clock latency, which the model folds into its
arcs. The scan controls are held by case analysis in both modes and are
untimed on both sides. The models were read by the layout tool only. Their
early arcs stand in the arc groups that carry an ``sdf_cond``, so another
timer must take both groups of an arc, as this one does.

``make check-views-selftest`` linked the FF model in place of the SS one, and
the comparison failed on 13 figures.

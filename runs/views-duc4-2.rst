Hand-off views of duc4 read back on the final layout
====================================================

``make duc4-views`` wrote the views of ``duc4`` from the layout of run
duc4-5, with the lane's views of run lane-4, and ``make check-duc4-views``
read them back as run views-duc4-1 did on the layout of run duc4-3: each of
the six Liberty models timed against the routed ``duc4`` with the lane's
model of the same mode and corner, and the LEF against the layout. Both
pass::

  views_compare: largest difference -7.5 ps, tolerance 3.0 ps better and 70.0 ps worse than the block
  views_compare: PASS
  abstract_readback: PASS

The largest differences are on the ring outputs at SS (setup -7.5 ps, hold
-6.2 ps, the model reading worse than the block). Every group of ports is
timed on both sides but the two scan controls, which the constraints hold
by case analysis.

Flat comparison
---------------

``make check-duc4-views-flat``, the same models against both levels timed
flat from their hand-off netlists and SPEF, fails on 7 figures, against 11
on the layout of run duc4-3::

  func   ss     scan_out          16     105.7    113.5    +7.8     174.9    174.5    -0.4  FAIL
  func   tt     scan_out          16     217.4    223.0    +5.6     135.7    138.3    +2.6  FAIL
  func   ff     fronthaul_in     137    1494.9   1499.1    +4.2      18.5     15.0    -3.5  FAIL
  func   ff     scan_out          16     275.7    282.7    +7.0     109.5    111.4    +1.9  FAIL

The rest are the same groups in ``shift``. The cause traced in run
views-duc4-1 stands: the lane's model takes the top's wire load into the
arc of a lane output and then times that wire from a slow edge, so paths
that leave a lane read up to 7.8 ps better through the models than flat,
and the fronthaul inputs' hold at FF reads 3.5 ps worse. The lane's own
models have not been read back against the flat layout. The miss stands in
``signoff/pending`` (duc4-views-flat). duc's views passed their read-back in
run signoff-10.

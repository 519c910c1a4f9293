First testbench runs against the RTL
====================================

The sign-off command's bench check ran the eleven testbench runs in Verilator
on a four-lane copy of the RTL (the cases were then written for four lanes).
Six runs passed. The workload and lanes runs failed at one GSM sample each::

  fail run/test=workload: BENCH FAIL East mismatch at epoch 0 n 56190
  fail run/test=lanes: BENCH FAIL East mismatch at epoch 0 n 54837

Both runs pass when the simulator's optimisation is off, and both pass when
the lanes' data path is clocked by ``clk_div4_free`` instead of its own lane
gate, so the fault is an evaluation-order race in simulation between two
gated copies of clk_div4, not a fault of the hardware. Retiming the lane gate
enable onto clk_core did not remove it. The three ring-reset runs failed
because ``ring_out_data`` kept the bytes of an aborted frame during the ring
reset, which the interface guide forbids. The ring node now clears it.

The race is the open item of this record, and the cases are being moved to
the default of two lanes.

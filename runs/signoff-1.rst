First whole sign-off run
========================

The sign-off command ran every check, with 8 cores, on the layout built from
commit f55fb2b: 85,882 synthesized cells at two lanes, 18 macros, routed with
the back-end stages of that commit, the ECO having brought hold from -14.5 to
+8.5 ps. Excerpts of its report::

  PASS  size         2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  bench        18 of 18 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        42 of 42 items passed
    pass setup/func/SS: 0.046462 ns, u_combiner.gen_component[6].even_sum[0] to even_sum[20]
    pass hold/func/FF: 0.009107 ns, u_input.descriptor_low[3] to the burst queue's wd_in[3]
    pass setup/shift/SS: 2.5723 ns
  FAIL  structure    unread_input: fh_tag[2]
  FAIL  electrical   slew/func/SS: 2 pins over; worst hold10961/Y 0.3323 ns (at most 0.32)
  FAIL  crossings    unlisted/func: 1622 crossings with no [[crossing]] entry
  FAIL  lvs          shorts: 2 shorts: VDD to VSS to _021133_ to _021136_, net9858 to net9877
  FAIL  drc          rule/M5.S.2: 10 ... at (32.80, 146.58); V4.S.1-2-3: 6; V5.S.1-2-3: 4

Setup and hold are closed in both modes at SS, TT and FF with the 5% OCV and
the 10% macro derate. The reserved tag bit is now listed as an unread input,
and the crossings are listed with their schemes (synchronizer, qualified,
reset) from the run's drafts. The LVS shorts and the DRC markers lie at the
pin edges of the input-buffer pairs, where the router left its violations:
x = 16.1 and 32.8 um are the pin edges of the two mirrored fakeregfile_128x64
macros of each lane, which stand back to back. The pair needs a pin-access
channel; that is the next layout change.

The rest of the run::

  PASS  power, corners, parasitics, exceptions, constrained, goals
  FAIL  ir      drop/VDD: 3.3563 % (at most 3), 23.5 mV at u_out_buffer.gen_antenna[1]
  FAIL  clocks  slew/func/TT: 157.57 ps (at most 60); 122 of 20236 pins over
  FAIL  sdc     input_delay/func: scan_in[0] ... [0, 0] ns (max above 0)
  SIGNOFF FAIL duc (not signed off): 19 passed; failed: structure, crossings,
  routing, ir, drc, lvs, clocks, electrical, sdc, record

Antenna, frozen, rebuilt, levels and faults had nothing to judge. The clock
slew misses are the macro leaves that commit 51c1b3d buffers; the IR drop and
the scan port budgets are the next items after the input-buffer channel.

First routed layout
===================

The back-end stages ran for the first time on a fresh two-lane placement of
the RTL with the pipelined combiner, CORDIC and second halfband, on 8 threads
(synthesis to route in about 10 minutes). The sign-off command then judged
placement, slack, electrical, clocks and routing on that layout.

=========  ===================  ===================  ====================
clock      SS setup/hold (ps)   FF setup/hold (ps)   routed insertion and
           after the ECO        after the ECO        skew at SS (ps)
=========  ===================  ===================  ====================
clk_core   35.1 / 33.1          348.3 / 11.9         241 to 287, 46
clk_div2   40.1 / 42.4          372.0 / 12.3         236 to 272, 36
clk_div4   90.4 / 24.5          343.7 / 9.1          243 to 359, 116
=========  ===================  ===================  ====================

Before the ECO hold was -14.4 ps; the ECO's hold repair brought it to +9.1 ps,
and a second ECO pass on its own output changed nothing. Global routing had
no overflow. The sign-off command passed placement and slack (42 of 42) and
failed three checks::

  FAIL  electrical   slew/func/SS: 1 pins over; worst hold10797/Y 0.3217 ns (at most 0.32)
  FAIL  routing      rules/Metal_Spacing/M4: 603 ... VDD and _021071_ at 32.763 127.764 um
  FAIL  clocks       slew/func/TT: 158.23 ps (at most 60) ... 127 of 20236 pins over

The router ended with 1,324 violations, nearly all on M4 and M5 at the pin
edges of the back-to-back input-buffer pairs (``fakeregfile_128x64``), where
signal wires meet the macros' supply pins. The clock slew misses are at three
lane-0 table macros whose clock pins hang on a leaf net 20 to 47 um away.
The clk_div4 skew of 116 ps comes from one macro clock pin. Every register
arrives 40 to 90 ps before the plan's 330 ps target, inside the insertion
limits. These are the open items of the layout.

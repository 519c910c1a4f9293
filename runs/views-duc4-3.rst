duc4's timing models written flat, and the lane's models read back pin by pin
==============================================================================

Run views-duc4-2 left the flat read-back of duc4's models 7 figures outside
the 3 ps bound: scan_out setup read up to 7.8 ps better through the models
than with both levels timed flat, and the fronthaul inputs 4.2 ps better at
FF. The layouts are those of runs lane-4 and duc4-5, unchanged in this run.

The lane's models against the flat layout
-----------------------------------------

``make report-lane-views-flat`` (checks/lane_readback.tcl) times duc4 twice
at each mode and corner, once with the lane's model and once with both
levels flat, both with the flat checks' timer settings, and records the
worst setup and hold slack through every signal pin of the four lane copies
(736 pins each, the clock pins left out). The table gives, for each bus, the
largest difference of model less flat in both directions over the four
copies; a positive figure is a model that reads better than the layout. Only
buses with a figure over 1 ps better or 10 ps worse are listed::

  corner bus               dir     pins  setup +  setup -  hold +  hold -
  ss     scan_out          output    16    +13.1     -1.8    +0.7    -9.5
  ss     scan_in           input     16     +0.2     -2.1    +2.8    -0.3
  ss     ramp_rise_address output   128     +0.0     -4.6    +2.7    -5.4
  ss     hand_data         output   576     +0.0     -3.2    +2.1    -0.5
  ss     frame_timer       input    128     +0.0    -24.6    +0.0   -11.8
  ss     lane_ready        output     4     +0.0    -22.4    +0.0    -5.5
  ss     cfg_address       input     40     +0.0    -10.7    +0.0   -22.1
  tt     scan_out          output    16    +13.2     -0.7    +0.2    -9.1
  ff     scan_out          output    16    +12.4     -0.7    +0.4    -8.1
  ff     hand_data         output   576     +2.4     -1.3    +0.7    -2.7

Shift mode gives the same differences. Every pin but three reads at most 2.8
ps better through the model. The three are scan_out[0], [1] and [2], whose
output buffers the lane's layout placed 60, 35 and 64 um from their pins on
the east edge, behind 1,134, 729 and 828 ohm of wire (7.9, 6.2 and 8.2 fF).
The model lumps the top's wire at the pin, behind that resistance, and the
top then times its own wire from the pin's slow edge, so a path that leaves
by one of these pins arrives up to 13.2 ps earlier than flat (lane 1's
scan_out[2] at TT). scan_out[3], whose buffer stands 1 um from its pin, reads
within 1 ps. The lockstep loop's pins (frame_timer, lane_ready, index_go)
read up to 24.6 ps worse, which is pessimism on the safe side.

::

  lane_readback: largest difference -24.6 ps, tolerance 3.0 ps better and 70.0 ps worse than the flat layout
  lane_readback: FAIL 36 pin figures differ by more than the tolerance or are timed on one side only

Cure
----

The error lies in the lane's model at three pins, where a lumped load cannot
stand for the top's wire beyond a long resistive one inside the lane, so a
lane model written for the load that duc4 puts on each pin would keep it.
duc4's models are what the ASIC top reads, so they are now written from both
levels timed flat: each of the six sessions of ``make duc4-views`` loads the
lanes' own netlist and SPEF under each copy, as the flat checks do, and
writes the model from that timing (flow/duc4/views.tcl). The abstract still
comes from duc4's layout. The lane's models stay as they were, because
duc4's clock tree and ECO read them and a change there would move duc4's
layout.

Two faults of the read-back itself were found on the way and mended:

* The flat sessions read the constraints before the parasitics, so the port
  budgets counted from the register nearest the mean of unextracted arrivals,
  while the read-back recorded the latency of the register nearest the mean
  of the extracted ones. At TT the two differed by 2.4 ps and every scan
  figure moved by about 3.5 ps. The flat sessions now read the parasitics
  first.
* Flat, the mean of clk_fh includes the lanes' registers, and the reference
  fell inside lane 1, 4.1 ps later than the top's reference and with another
  common path. That was the fronthaul inputs' 4.2 ps at FF. The flat
  read-back now counts the budgets from the top's own registers, as the
  routed read-back does (CHECK_TOP_REFERENCE).

The routed read-back's block side takes the flat checks' timer settings, as
the models' own sessions do.

Result
------

==========================  ===================  ===================
figure                      views-duc4-2         views-duc4-3
==========================  ===================  ===================
flat read-back              FAIL, 7 figures,     PASS, at most 1.8
                            up to 7.8 ps better  ps better
routed read-back            PASS, at most 2.5    PASS, at most 2.5
                            ps better            ps better
largest figure, worse side  -8.4 ps              -9.5 ps
lane's models, pin by pin   not read back        3 pins up to 13.2 ps
                                                 better, listed
==========================  ===================  ===================

::

  views_compare: largest difference -7.5 ps, tolerance 3.0 ps better and 70.0 ps worse than the block
  views_compare: PASS                                   (check-duc4-views-flat)
  views_compare: largest difference -9.5 ps, tolerance 3.0 ps better and 70.0 ps worse than the block
  views_compare: PASS                                   (check-duc4-views)

``make handoff`` committed duc4's abstract and six models under handoff/;
duc's views came out unchanged. signoff/duc4.toml now proves duc4's
committed views rebuilt, as duc.toml does duc's. The negative tests of
check-duc4-views-selftest pass, two new ones included (a lane pin 50 ps
better through the model, and a line cut short). With the parasitics read
first, the flat checks of duc4 pass again on the same layouts (flat timing
setup +14.4 / +204.6 / +275.1 ps and hold +30.5 / +20.6 / +7.1 ps at SS / TT
/ FF, clock report and crossing report at every corner).

Open
----

The lane's models read scan_out[0..2] up to 13.2 ps better than the flat
layout, so duc4's sign-off, which times the top with them, is optimistic by
that much on the scan-out paths that leave by those 12 pins (worst flat
setup slack of the scan outputs 106.0 ps at SS in mission mode); the flat timing check times
them from the lane's netlist. The cure is in the lane's layout: hold every
output buffer beside its pin. It needs the lane and duc4 built and signed
off again, and was not done for release 1.1.

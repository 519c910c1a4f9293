Crosstalk on duc4's lane-boundary paths
=======================================

Run crosstalk-1 timed duc4's flat layout, lanes and top together, once
without and once with the layout tool's term for switching neighbours, on
every path that starts or ends at a lane pin. duc4's ECO runs without the
tool's noise cures (run context-1), so the last routes in the strip beside
the lanes' east edges were made with no regard to their neighbours. The
layout is the signed-off one of runs lane-4 and duc4-4, read from a copy of
both levels' final folders taken before the levels were rebuilt (final DEFs
3b424c9a... and 3df16059...).

How it was run
--------------

``checks/crosstalk.tcl`` loads the flat view as the flat timing check does:
both final netlists with the lane linked under its four instances, the
mission-mode constraints, duc4's SPEF, the lane's SPEF under each instance
and the flat checks' timer settings. It times setup and hold through each
lane's input pins (into the lane) and output pins (out of the lane) three
times: without the term, with the term's settings applied and the term off,
and with the term on. The term belongs to the layout tool's estimate of
sign-off, and ``tools/crosstalk_timer.tcl`` holds that estimate's other
factors at 1, so the second pass must read the first to 0.01 ps on every
figure. The difference of the third pass is then the term alone, at its
usual weight. The check fails when it cannot read an input, cannot apply the
settings, finds no path, or when the term moves no figure.

The term follows the layout tool's description of its coupling factor.
A late edge is put off by the share of its net's wire that is coupled and by
those neighbouring nets whose switching windows overlap the victim's. An
early edge is hastened by that share, by the input slew and by the gate,
with no window test. Neighbours whose windows miss the victim's therefore do
not count against its setup.

One session ran at SS and one at FF, in mission mode, on 4 threads each,
with the environment that ``checks/duc4.mk`` gives a flat session, in about
100 s each. Setup is the figure that counts at SS and hold at FF, and
both were timed at both corners.

Both SPEF files carry coupling capacitors, because the finish stage writes
the extraction with its couplings (762,830 in duc4's file and 389,606 in the
lane's). Read with the couplings kept, 59,145 fF of the flat view's 236,047
fF of wire capacitance is coupled. The term does not use the coupling pairs.
Timed with them kept, the worst path and the lane alone read the same as
with the couplings grounded, so the check reads the SPEF as the flat checks
do.

Results
-------

Worst slack in ps of the paths through each lane's pins, setup at SS and
hold at FF:

====  =========  ========  ========  =======  ========  ========  =======
lane  direction  SS setup  SS setup  change   FF hold   FF hold   change
                 without   with               without   with
====  =========  ========  ========  =======  ========  ========  =======
0     in         +10.1     -933.6    -943.7   +45.8     +36.4     -9.3
0     out        +95.7     -933.6    -1029.3  +46.7     +30.5     -16.1
1     in         +32.1     -898.1    -930.2   +70.4     +50.4     -20.0
1     out        +124.7    -826.9    -951.6   +35.2     +20.5     -14.7
2     in         +32.9     -835.9    -868.8   +64.7     +13.8     -50.9
2     out        +181.5    -835.9    -1017.4  +23.4     +12.5     -10.9
3     in         +9.2      -921.3    -930.5   +28.7     -10.2     -38.9
3     out        +223.6    -787.5    -1011.1  +43.8     +33.0     -10.8
====  =========  ========  ========  =======  ========  ========  =======

The change compares the worst path of each row, which the term often
replaces by another. The summary lines of both sessions, over all four
lanes::

  crosstalk: SS setup through the lanes' pins 9.2 ps without, -933.6 ps with the term, endpoints below 0 0 and 10746
  crosstalk: SS hold through the lanes' pins 40.1 ps without, 13.9 ps with the term, endpoints below 0 0 and 0
  crosstalk: FF setup through the lanes' pins 254.8 ps without, -28.2 ps with the term, endpoints below 0 0 and 3
  crosstalk: FF hold through the lanes' pins 23.4 ps without, -10.2 ps with the term, endpoints below 0 0 and 2

Without the term the whole design reads as in run checks-duc4-4 (setup +9.2
ps at SS, hold +10.6 ps at FF). With it, setup at SS misses on every lane
and direction. The worst path is the frame timer's lockstep loop
(specification, Lockstep loop), from ``u_frame_timer.timer[24]`` through one
lane's ``lane_ready`` and every lane's ``index_go`` to the window registers
of ``u_control``. The term slows most stages of it, the long nets between
the levels most:

===================================================  =======  =====
stage of the loop into lane 3                        without  with
===================================================  =======  =====
``u_frame_timer.timer[24]``, clock to output         103.2    171.4
top inverter ``_20979_`` towards the lanes' pins     83.2     174.5
lane 0's output buffer of ``lane_ready``             63.9     155.2
wire into ``u_control.window_end[19]`` in lane 3     0.4      80.4
slack                                                +227.9   -921.3
===================================================  =======  =====

Delays and slack in ps. The loss grows in proportion to the term's weight.
At a tenth of its usual weight the same path keeps +113.0 ps, and at half
of it reads -346.6 ps.

Where the loss lies
-------------------

A one-off session, which is not kept, timed the worst paths again with the
term off and split each path's loss by the net that each stage drives. A
stage runs from a cell's input to the next cell's input, and a net crosses
a lane's edge when its driver and its load are in different levels. Losses
in ps:

=========  =============================================  ================  =======  =======  =======
check      path                                           slack without,    nets     top's    lanes'
                                                          with              across   other    own
                                                                            an edge  nets     nets
=========  =============================================  ================  =======  =======  =======
SS setup   loop, ``timer[24]`` to lane 0's                +209.6, -933.6    361.6    169.0    612.6
           ``window_end[19]``
SS setup   lane 3 ``presented_data[9]`` to                +223.6, -173.3    78.5     234.2    84.1
           ``u_combiner.capture_data[441]``
SS setup   ``u_clock_reset.divided_release`` to lane 3    +129.5, -134.7    39.8     101.9    122.5
           ``u_nco_mixer.frequency[1][15]``
SS setup   lane 0 ``halfband1.line_i[2][117]`` to         +95.7, -322.3     125.1    150.8    142.1
           ``scan_out[0]``
FF hold    ``scan_in[9]`` to lane 3                       +42.9, -10.2      14.4     0.0      38.7
           ``u_input.read_gray[11]`` (SI)
FF hold    ``scan_in[11]`` to lane 3                      +28.7, -10.0      10.4     0.0      28.3
           ``halfband1.odd_i[7][12]`` (SI)
FF setup   lane 0 ``line_i[2][117]`` to ``scan_out[0]``   +254.8, -28.2     95.6     87.0     100.4
=========  =============================================  ================  =======  =======  =======

The term moves data edges only. The launch and capture clocks of these
paths arrive as without it.

The lane alone, timed the same way with its own mission-mode constraints,
misses too:

==============================  ========  ===================  ===================
lane alone                      without   with, layout read    with, netlist only
==============================  ========  ===================  ===================
setup, SS                       +18.3     -78.4 (1,798 ends)   -67.4 (1,682 ends)
hold, FF                        +9.3      -16.1 (65 ends)      -16.1 (65 ends)
setup from ``index_go``, SS     +302.8    +25.4                +58.3
setup from ``frame_timer``, SS  +69.4     -46.8                -40.5
==============================  ========  ===================  ===================

Conclusions
-----------

The setup misses at SS do not come from the strip beside the lanes. The
nets that cross a lane's edge carry a third of the loop's loss and a fifth
of the combiner's, and the same term fails paths that stay inside one level:
the lane alone by 78.4 ps, and the top's own ``u_combiner.addend[93]`` by
509.7 ps. Spacing, a non-default rule or buffers on the nets across the
edges would at best take their share away, and the loop would still miss by
about 570 ps, the combiner's captures by about 95 ps and the phase
increments by about 95 ps. Closing setup under the term would need the
timing repair of both levels to count it, which was not tried. With 10,746
endpoints below 0 it would likely take far more cells than the 600 buffers
of run context-1, and the loop might need the registered ``lane_ready`` that
the specification left out.

Every miss at FF is on a scan path timed in mission mode, where ``scan_en``
is low and the scan ports keep budgets of 100 ps, so no functional path
fails there. Hold misses on two endpoints, the scan inputs ``scan_in[9]``
and ``scan_in[11]`` into lane 3's chains 0 and 2, by 10.2 and 10.0 ps. Of
their loss, 14.4 and 10.4 ps lie on the top's nets from the port buffers to
lane 3's ``scan_in[0]`` and ``scan_in[2]`` pins. A delay cell of about 15 ps
at FF on the second net would close its hold, and its path keeps +34.2 ps of
setup at SS with the term. The first path's setup at SS reads -45.0 ps with
the term, so a delay cell would only move its miss. Wider spacing on its net
across the edge could give back at most that net's 14.4 ps, which was not
tried. Setup at FF misses on three scan paths of lane 0, by up to 28.2 ps.

No limit of the specification covers crosstalk, and the sign-off command
does not time it, so these figures are an estimate and stand beside the
sign-off.

Negative tests
--------------

Each bad input failed the check with its own message:

========================================  ======================================================
input                                     failure
========================================  ======================================================
settings that change nothing              the settings with the term on changed no slack
                                          through the lanes' pins
settings that always turn the term on     the settings with the term off move
                                          u_duc.gen_lane[0].u_lane,in,setup by 943.66 ps
a settings file that does not exist       cannot read the crosstalk settings
========================================  ======================================================

Shift mode on the final layout
------------------------------

The sessions above timed mission mode, where ``scan_en`` is low and the
scan-in paths carry no data. ``make check-duc4-crosstalk`` now times shift
mode at SS and FF as well. On the final layouts of runs lane-4 and duc4-5,
with the flat sessions reading the parasitics before the constraints (run
views-duc4-3), the summary lines over all four lanes are, in ps:

=====  ======  =====  ==============  ===========  ============
mode   corner  check  without         with         ends below 0
=====  ======  =====  ==============  ===========  ============
func   SS      setup  +17.5           -947.5       10,710
func   SS      hold   +48.4           +18.9        0
func   FF      setup  +275.1          +5.8         0
func   FF      hold   +33.2           -5.0         2
shift  SS      setup  +2,163.2        +1,867.1     0
shift  SS      hold   +48.4           +18.9        0
shift  FF      setup  +3,443.5        +3,264.5     0
shift  FF      hold   +33.2           -5.0         2
=====  ======  =====  ==============  ===========  ============

In shift mode the hold misses are the two scan-in endpoints of lane 3 that
mission mode shows, ``scan_in[11]`` into ``u_dsp.u_halfband1.odd_i[7][12]``
(-5.0 ps) and the chain into ``u_input.read_gray[11]`` (-0.6 ps), and there
they carry data. Both pass sign-off's own timing, which leaves the term out,
with +33.2 ps. The cure named above, a delay cell of about 15 ps on the top's
net into lane 3's ``scan_in[2]``, was not applied for release 1.1: it
changes duc4's routed layout, which would then need duc4's sign-off and
flat checks again before the release run, and no limit of the specification
binds the term. Setup in shift mode keeps at least 1,867 ps.

Not analysed
------------

* Crosstalk on the clock nets, which the term leaves out.
* Couplings across a lane's edge between the top's wires and the lane's.
  Each level was extracted alone, with the other as a blockage, so neither
  SPEF holds them.
* The routes' own neighbours. The flat view is linked without a layout, and
  the lane alone read 11 ps worse at SS with its layout loaded.
* Glitches on quiet nets, which the noise cures repair.
* The TT corner.

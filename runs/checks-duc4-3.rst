Flat checks of duc4, third run
==============================

``make -k checks-duc4`` ran on the final layouts of run lane-3 and run
duc4-3, both signed off, with every level's final netlist and SPEF. Since run
checks-duc4-2 the clock report and the crossing report run at SS, TT and FF,
the window of 300 +/- 15 ps being held at SS only, and the floorplan check
holds the new floorplan rules (lane pins, clock pins at the middle of their
edges, the 54.144 um lane pitch on both pin layers' tracks, blockages over
the gaps, every core-family register east of the lanes).

==========================  ======  ==============================================
check                       result  figures
==========================  ======  ==============================================
flat timing, func SS        FAIL    setup -9.5 ps (TNS -30.6 ps), hold +0.2 ps
flat timing, func TT / FF   FAIL    setup +192.3 / +251.9 ps, hold -0.4 /
                                    -2.9 ps (TNS -0.7 / -30.1 ps)
flat timing, shift          FAIL    setup +2,078 ps at SS, hold +0.2 / -0.4 /
                                    -2.9 ps at SS / TT / FF
clock report, SS            PASS    every core-family sink in 288.7 to 311.7 ps
clock report, TT / FF       PASS    see below
crossing report             PASS    worst pair 18.4 / 21.8 / 34.9 ps at SS / TT /
                                    FF
divider phase, duc4 RTL     PASS    25 runs
four-state reset, duc4 RTL  PASS
scan shift, flat netlist    PASS    16 chains through the lanes' chains
floorplan, lane and duc4    PASS
==========================  ======  ==============================================

Clock report, flat, no derate (insertion and skew with the 5% derate after
CPPR in parentheses), in ps::

  corner  clock      earliest  latest  skew  insertion (derated)  derated skew
  SS      clk_core   294.8     309.4   14.6  324.9                40.1
  SS      clk_div2   304.2     310.9    6.7  326.5                31.7
  SS      clk_div4   288.7     311.7   23.0  327.2                44.4
  TT      clk_core   214.9     227.2   12.3  238.6                33.4
  TT      clk_div2   225.0     233.6    8.6  245.3                27.5
  TT      clk_div4   211.7     239.7   28.0  251.7                46.4
  FF      clk_core   167.2     181.4   14.2  190.5                31.7
  FF      clk_div2   181.8     192.2   10.4  201.8                26.0
  FF      clk_div4   167.2     203.9   36.8  214.1                52.1

Against run checks-duc4-2 the clock arrivals moved from 336 to 790 ps, with
131 ps of skew and 422 ps of crossing skew, to one window at every corner.
The clk_div4 skew grows towards FF (23.0, 28.0, 36.8 ps): its earliest sinks
are the lanes' macro clock pins and its latest the top's register access,
whose delay chain is mostly cells.

The flat timing misses are all inside the lanes:

* setup, SS: clk_div2 paths inside lane 3's second halfband (-9.5 ps) and
  lane 1's mixer (-4.3 ps), and lane 3's ``lane_open`` from
  ``combiner_index`` (-4.2 ps);
* hold, TT and FF: clk_div4 to clk_div2 scan-in paths inside lanes 0 and 3,
  from ``u_control.stream_frequency`` to ``u_nco_mixer.frequency``
  (-2.9 ps worst at FF).

Alone, the lane closed with +3.3 ps of setup and +9.8 ps of hold. In the flat
layout its clock ports see the top's edges, 43 to 48 ps of slew after 110 um
of branch wire, and its three ports arrive up to 7 ps apart at FF, because the
top's branches to one lane carry different chains of delay cells. Both eat a
margin that the lane was not closed with. The fix is in the lane: close it
with about 15 ps of setup and 20 ps of hold in hand. That was not done in this
run and stands in ``signoff/pending``.

The negative tests (``make check-duc4-selftest``) ran on the same layouts:
all 24 failed as they must, among them the floorplan check's new ones (lanes
abutted at 54.0 um, a gap without its blockage, a lane clock pin and clk_core
off the middle, a core-family register moved west). The clock report at TT
and FF leaves the window out, and no negative test holds that mode alone.

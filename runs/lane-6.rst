The lane with its port buffers and clock ports at its pins
==========================================================

Run lane-6 laid the lane out again at commit 26f9df5 and signed it off with
``make signoff-lane SIGNOFF_FLAGS=--record``. Two layout changes decided
it: every port buffer stands beside its pin, and every clock port drives one
buffer beside its pin in front of its tree, whose insertion is now set on
the routed lane.

Cause
-----

In run lane-5 placement had pulled the lane's port buffers towards their
loads, ``scan_in[1]``'s 112 um from its pin and 94 of them more than 10 um.
The lane's timing models lump that wire into the pin, and read its scan
pins up to 10.1 ps better than the flat layout. The root buffer of
``clk_div4_free`` stood 34 um inside, so duc4's clock trim read lane 0's
edge at 69.2 ps through the model where the flat report read 73.5 ps at the
first cell. The lane's branches also sat at 165.0 to 172.5 ps with the port
driver counted, and duc4 had to deliver the lanes up to 150.1 ps after
``clk_core`` to meet them in the window.

Trials
------

1. The tree builder's root buffers moved to the pins, and the ECO sizing the
   cell beside each pin for a middle of 168 ps from the pin. The move spread
   ``clk_lane_div2`` over 13.7 and, on a second build, 20.4 ps, because the
   root net no longer matched the tree below it. duc4 on that lane gave the
   lanes' pins up to 142.9 ps (derated) and three lane sinks at 315.0 ps, on
   the window's upper edge.
2. A buffer beside each pin in front of the untouched root buffer: the tree
   as built spread 5.1 to 7.3 ps a port. The ECO's step on that cell alone
   could only raise the ports, and they met at 178.3 ps with the latest sink
   at 186.1 ps, over the lane's 180 ps.
3. The ECO sizes every buffer between a port and its tree, and the three
   middles met at 174.0 ps, the lowest that ``clk_lane_div4`` reached with
   its one buffer at the strongest size (commit fa1e15c). This lane passed
   its sign-off, but duc4 cannot deliver lanes 0 and 3 sooner than about
   129 ps, and with ``clk_div4_free``'s sinks up to 179.5 ps after the pin
   thirteen of lane 3's sinks stood up to 315.5 ps, 0.5 ps past the window
   (run duc4-7, first build).
4. Each port goes to 171 ps or to the lowest middle that it can reach, with
   no port waiting for the slowest (commit 26f9df5). This is the recorded
   build.

Results
-------

::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  equiv: PASS, equivalent in 14 s
  clock_balance: after the trim: clk_div4_free from 166.1 to 177.8 ps after the pin, middle 172.0 ps
  clock_balance: after the trim: clk_lane_div2 from 167.2 to 175.9 ps after the pin, middle 171.5 ps
  clock_balance: after the trim: clk_lane_div4 from 170.3 to 177.6 ps after the pin, middle 173.9 ps
  floorplan_check: 737 port buffers, the farthest 11.4 um from its pin, 0 faults

The final DEF's sha256 begins ``96a3ba65``.

==================================  ================  ================
figure                              lane-5            lane-6
==================================  ================  ================
synthesized cells                   34,712            34,712
placed cells                        41,188            41,329
farthest port buffer from its pin   112 um            11.4 um
core-family sinks after the pin,    not measured      166.1-177.8 ps
routed, SS
setup, func, SS / TT / FF           +14.5 / +106.2 /  +24.5 / +109.2 /
                                    +142.8 ps         +149.5 ps
hold, func, SS / TT / FF            +32.8 / +18.5 /   +34.8 / +20.2 /
                                    +8.7 ps           +10.0 ps
setup, shift, SS / TT / FF          +2,025 / +2,607   +1,980 / +2,575
                                    / +2,938 ps       / +2,911 ps
static IR drop VDD / VSS            0.54 / 0.47%      0.54 / 0.47%
lines / branches covered            98.5% / 97.2%     98.5% / 97.2%
mutants caught, all / control       93.3% / 80%       93.3% / 80%
power, workload, TT                 19.9 mW           19.9 mW
==================================  ================  ================

Run lane-5 gave its sinks at 165.0 to 172.5 ps with the port driver
counted and ``clk_lane_div4`` left out; lane-6 counts from the pins, as the
timing models do, all three ports included.

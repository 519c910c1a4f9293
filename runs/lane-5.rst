The lane with the restart mend
==============================

Run lane-5 rebuilt the lane from synthesis on 8 threads with the lane
input's restart and flush beginning at a stream-0 item (run bench-5) and the
shift constraints that time ``scan_en`` (run scan-en-1), and signed it off
with ``make signoff-lane SIGNOFF_FLAGS=--record``. Two builds were signed
off:

1. Layout of commit 81e1a26: SIGNOFF PASS, 27 passed, setup +6.0 ps at SS
   and hold +10.4 ps at FF in mission mode.
2. Layout of commit f377f67, whose layout constraints give ``scan_en`` the
   shift mode's minimum delay so that hold repair covers the scan enables
   (run duc4-6 gives the reason). This is the recorded build::

     SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
     equiv: PASS, equivalent in 11 s

The lane's outline follows its synthesized area, so the band is 239.00 um
wide where lane-4's was 239.06 um; its height and its pins' edges are
unchanged. The final DEF's sha256 begins ``027bd630``.

==================================  ================  ================
figure                              lane-4            lane-5
==================================  ================  ================
synthesized cells                   34,622            34,712
hold buffers at the tree stage      2,232             1,957
core-family sinks, routed, SS       170.6-176.9 ps    165.0-172.5 ps
setup, func, SS / TT / FF           +17.9 / +94.1 /   +14.5 / +106.2 /
                                    +126.8 ps         +142.8 ps
hold, func, SS / TT / FF            +36.1 / +20.2 /   +32.8 / +18.5 /
                                    +8.8 ps           +8.7 ps
setup, shift, SS / TT / FF          +2,246 / +2,440   +2,025 / +2,607
                                    / +2,548 ps       / +2,938 ps
static IR drop VDD / VSS            0.54 / 0.47%      0.54 / 0.47%
lines / branches covered            98.5% / 97.2%     98.5% / 97.2%
mutants caught, all / control       93.3% / 80%       93.3% / 80%
power, workload, TT                 20.0 mW           19.9 mW
==================================  ================  ================

The worst setup path at SS is again the core reset ``rst_div4_sn`` into the
power ramp's registers; its budget is the lane's share of one clk_core cycle
(specification, Lane boundary). In shift mode the worst setup path runs from
``scan_en`` to a scan enable of the first halfband (+2,024.7 ps at SS).

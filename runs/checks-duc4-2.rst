Flat checks of duc4, second run
===============================

``make -k checks-duc4`` ran on the final layouts of run lane-2 (the lane,
signed off) and run duc4-2, with every level's final netlist and SPEF, at
commit 6567dbd of the RTL. The same scripts and their negative tests are those
of run checks-duc4-1.

==========================  ======  ==============================================
check                       result  figures
==========================  ======  ==============================================
flat timing, func SS        FAIL    setup -161.8 ps (TNS -18.7 ns), hold -356.8 ps
flat timing, func TT / FF   FAIL    setup +167.3 / +256.6 ps, hold -265.4 /
                                    -212.4 ps
flat timing, shift          FAIL    setup +1,814 ps at SS, hold as in func
clock report, SS            FAIL    clk_core 365.8 to 394.9 ps (limit 380),
                                    clk_div2 696.5 to 789.6 ps, clk_div4 336.1 to
                                    467.4 ps (skew 131.3 ps), clk_fh pass
crossing report             FAIL    worst pair skew 422.3 ps (clk_core to
                                    clk_div2), six directions over 60 ps
divider phase, duc4 RTL     PASS    every reset, five seeds
four-state reset, duc4 RTL  PASS
utilization                 PASS    65.8% of 63,502 um2 (41,758.9 um2)
static drop by level        PASS    lane 0.54%, duc4 0.90%, each under 1.5%
scan shift, flat netlist    PASS    16 chains through the lanes' chains
floorplan, lane             PASS
floorplan, duc4             FAIL    the lanes stand 144 nm apart, off the top's
                                    row grid, and do not abut
==========================  ======  ==============================================

Every failure comes from two causes, both listed in ``signoff/pending``. The
lane's tree takes 209 to 221 ps where the plan gave 150 ps, so the top's tree
cannot feed the lanes early enough for one window, and it feeds the lanes'
clk_div2 gates from the balanced clk_div2 tree about 300 ps late. The flat
hold misses are paths from the top's clk_core registers into the lanes'
late divided branches, and inside the lanes between their clk_div4 and
clk_div2 branches, which the lane alone meets because it sees both at its
ports together. The floorplan miss is the M6 pin pitch of a 54.0 um lane.

Not checked: the views of duc4 read back against its layout.

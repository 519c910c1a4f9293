First synthesis and the lane count
==================================

The first synthesis of the full RTL ran at SS with the LVT, RVT and SLVT
libraries, every register kept, and the flow SDC at 740.7 ps, on 8 threads.
The plan's sizing rule takes the lane count whose cell count comes nearest the
planned 80,000 cells. Each count was synthesized from the same RTL (commit
54d22b5), the four-lane one with the flow SDC and the others without an SDC,
so the two four-lane figures bracket the timing-driven growth.

=========  ==========  =========  ===========  ==================
lanes      SDC         cells      registers    cell area (um2)
=========  ==========  =========  ===========  ==================
4          flow.sdc    159,400    35,029       38,298
4          none        174,139    35,029       40,383
3          none        134,196    27,192       31,205
2          none        80,029     19,354       20,401
=========  ==========  =========  ===========  ==================

A lane comes to about 33,000 cells: the back end (``lane_dsp``) 21,200, the
power ramp 5,300, the synthesizer 2,500, the input buffers 2,300 and the lane
control 1,800. The halfband delay lines and the handoff rows are most of the
lane's 7,800 registers. The plan's estimate of about 16,000 cells a lane is
therefore half of what the function needs at these clocks.

Two lanes come nearest the planned size, so ``NUM_LANES`` defaults to 2, with
18 macros in place of the 30 that four lanes give. Four lanes also exceed what
one sign-off run fits on this machine (about 110,000 cells). The RTL and the
testbench still build at every count from 2 to 5.

Not checked here: timing after placement, which the placement records give.

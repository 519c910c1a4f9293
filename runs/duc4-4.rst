duc4 on the lane of run lane-4
==============================

Run duc4-4 rebuilt duc4 from synthesis with ``make duc4-views duc4-gds`` on
8 threads, on the lane of run lane-4, with three changes from run duc4-3,
each judged first in run context-1:

* The tree stage grows the top's delay chains before it matches the lanes'
  branches (``flow/duc4/cts.tcl``). The chains take the load of the top's
  trees off the gates that also feed the lanes' ``clk_div4_free`` pins, which
  had come out up to 30 ps early and without a chain that the ECO could size.
* The ECO reads the lanes' models, without the layout tool's noise cures at
  the lanes' pins (``tools/duc4_layout.tcl``), so it repairs the lane-boundary
  paths on the extracted routing. Run context-1 has the measurements of the
  strip beside the lanes' east edges that decided it.
* The ECO's clock balance takes a buffer out of a chain only when the chain
  stands later than half that buffer's delay plus 2 ps, and then sizes it.

Four layouts were built:

==========  ======================================  ===========================================
layout      change                                  result
==========  ======================================  ===========================================
1           lane of lane-4 build 3; the balance     flat timing passed; after the ECO two lane
            kept every buffer whose removal would   branches stood 15 and 17 ps late; the flat
            leave its chain early                   clock report at FF found three hold figures
                                                    of the lane context over by 1 to 3 ps
2           the balance rule above                  every chain at 293.3 to 304.0 ps after the
                                                    ECO; at SS every sink within 292.5 to 314.1
                                                    ps and the context met
3           the same on lane-4 build 4, whose       sign-off: two pins 9.9 ps over their slew
            constraints mend the sign-off's         limit on a net of a repair buffer that the
            findings                                ECO's own routes had lengthened
4           the ECO repairs slew once more on its   SIGNOFF PASS, 29 passed
            own routes (``eco_mend_electrical``)
==========  ======================================  ===========================================

Every layout routed to no violation through both of the ECO's passes with
the lanes' models read.

The sign-off of the fourth layout, with ``--record``::

  SIGNOFF PASS duc4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===============  ===============
figure                      duc4-3           duc4-4
==========================  ===============  ===============
setup, func, SS / TT / FF   +11.0 ps at SS   +17.1 / +192.5 / +266.4 ps
hold, func, SS / TT / FF    +11.3 ps at FF   +37.2 / +21.1 / +11.6 ps
flat setup, SS (own check)  -9.5 ps          +9.2 ps
flat hold, FF (own check)   -2.9 ps          +10.6 ps
static drop, top's share    0.89%            0.89% (VDD), 0.77% (VSS)
synthesized cells, own      17,916           17,954
power, workload, TT         121.4 mW         121.0 mW
mutants, all / control      93.3% / 85%      93.3% / 85%
lines / branches covered    98.96% / 98.21%  98.96% / 98.22%
==========================  ===============  ===============

The ECO of the fourth layout ended with setup +9.2 ps and hold +10.6 ps
through the lanes' models and no slew or capacitance miss, after one more
repair of three nets on its own routes. Its final DEF has the sha256
3df16059... The flat checks of the same layouts are in run checks-duc4-4.
The lane's fourth build was built again with the changed ECO script, which
does not act on it, and gave the same final DEF.

Sign-off of duc with its port buffers beside their pins
=======================================================

Run signoff-11 left one project check open: duc's timing models read
``scan_in`` hold at SS 4.3 ps better than the routed block, over the
read-back's 3 ps bound, because timing-driven placement had pulled
``scan_in[5]``'s input buffer 109 um from its pin and the model lumps that
wire into the pin. 142 port buffers stood more than 10 um from their pins.

The flow now places every signal port's buffer next to its pin after
timing-driven placement, holds the port buffers while every later stage
legalizes, and puts back beside its pin any buffer that a repair took more
than 15 um away (commit 568414b). The improvement pass had been the one to
move them: with the buffers placed beside their pins but not held, the
farthest stood 25.9 um away after placement and 38.0 um after the ECO. The
floorplan check now holds every port buffer within 30 um of its pin
(commit fa1e15c).

duc was laid out again at commit fa1e15c on 8 threads, ``make handoff``
renewed its models (commit dab880d), and ``make signoff-duc
SIGNOFF_FLAGS=--record`` signed it off::

  equiv: PASS, equivalent in 42 s
  SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
  clock_report: window of the core-derived sinks 284.0 to 314.0 ps
  crossing_report: worst pairwise skew 12.4 ps, limit 60 ps (SS, no derate)
  floorplan_check: 322 port buffers, the farthest 12.2 um from its pin, 0 faults
  scan_shift: PASS 16 chains
  views_compare: largest difference -17.0 ps, tolerance 3.0 ps better and 70.0 ps worse than the block
  views_compare: PASS

A first start of the run was stopped before the models were renewed, and
its equivalence process, left running, wrote one line
(``equiv: FAIL, no answer within the budget``) into the recorded log; the
recorded run's own check is the PASS above. Every project check passed. The
read-back's worst better figure is ring in setup in ``func`` at SS, 2.7 ps,
and scan in hold reads 0.3 ps worse than the block::

  mode   corner group          ports  setup bl    model    diff   hold bl    model    diff  verdict
  func   ss     ring_in            9    4180.9   4183.6    +2.7      30.6     30.2    -0.4  pass
  func   ss     scan_in           16     171.6    172.1    +0.5      47.5     47.2    -0.3  pass

The final DEF's sha256 begins ``910f789c``.

==========================  =================  =================
figure                      signoff-11         signoff-12
==========================  =================  =================
farthest port buffer        109 um             12.2 um
placed cells                98,230             98,768
setup, func, SS / TT / FF   +53.1 / +269.2 /   +43.4 / +224.4 /
                            +353.2 ps          +320.5 ps
hold, func, SS / TT / FF    +27.5 / +19.7 /    +28.2 / +20.5 /
                            +11.2 ps           +10.6 ps
setup, shift, SS / TT / FF  +2,040 / +2,630 /  +2,145 / +2,701 /
                            +2,962 ps          +3,010 ps
core-derived sinks, SS      290.9-307.3 ps     289.6-312.6 ps
skew core / div2 / div4     13.6 / 8.7 /       22.9 / 12.2 /
                            14.3 ps            22.5 ps
(derated after CPPR)        (34.2 / 24.5 /     (44.2 / 29.6 /
                            32.7)              41.8)
insertion, derated          322.7 ps           328.2 ps
crossing skew               15.7 ps            12.4 ps
static IR drop VDD / VSS    1.47 / 1.50%       1.47 / 1.50%
power, workload, TT         79.6 mW            79.3 mW
lines / branches covered    98.8% / 97.1%      98.8% / 97.1%
mutants caught, all /       90% / 90%          90% / 90%
control
views read back, worst      4.3 ps better      2.7 ps better
==========================  =================  =================

The window's upper edge keeps 1.4 ps, where it kept 6.7 ps: the output
buffers' write clocks on clk_core arrive at 312.6 ps. The clock balance
left that figure as the ECO measured it; a later layout that moves those
macro clocks is judged against it.

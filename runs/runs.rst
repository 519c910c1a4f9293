Runs
====

Every run that decided something has a record in this folder. Slacks are the
worst setup and hold slack at SS of the named clock, in ps. Overflow is the
global router's, and DRC is the detailed router's violation count.

==============  ========  =============  ===========  =========  =========  ======  =====  ============
run             lanes     stage reached  WNS (ps)     TNS (ns)   hold (ps)  overfl  DRC    area (um2)
==============  ========  =============  ===========  =========  =========  ======  =====  ============
synth-1         4, 3, 2   synthesis      -183 est.    -61.1      n/a        n/a     n/a    38,298 (4)
place-1         4         placement      -138.7 div2  n/a        20.3       n/a     n/a    42,205
bench-1         4         RTL bench      n/a          n/a        n/a        n/a     n/a    n/a
place-2         2         placement      +16.4 core   0          19.1       n/a     n/a    20,936 synth
route-1         2         detailed rte   +35.1 core   0          9.1 FF     0       1324   15,101 cells
mutants-1       2         RTL bench      n/a          n/a        n/a        n/a     n/a    n/a
signoff-1       2         sign-off       +46.5 func   0          9.1 FF     0       1360   85,882 cells
skew-1          2         finish         +30.2 div2   0          9.7 FF     0       1333   n/a
route-2         2         detailed rte   +46.0        0          -14.4 FF   0       0      n/a
signoff-2       2         sign-off       +53.8 func   0          11.2 FF    0       0      85,864 cells
equiv-1         2         equivalence    n/a          n/a        n/a        n/a     n/a    86,720 cells
signoff-3       2         sign-off       +60.4 func   0          10.0 FF    0       0      86,702 cells
signoff-4       2         make signoff   +60.4 func   0          10.0 FF    0       0      86,702 cells
ibuf-1          2         sign-off part  +59.7 func   0          6.0 FF     0       3238   86,702 cells
ci-1            2         CI, det. rte   +89.5 core   n/a        n/a        0       0      86,720 cells
mutants-2       2         RTL bench      n/a          n/a        n/a        n/a     n/a    n/a
skew-2          2         finish         +51.3 func   0          3.5 FF     0       0      n/a
views-1         2         views          +60.4 func   0          10.0 FF    0       0      86,702 cells
signoff-5       2         sign-off       +51.3 func   0          3.5 FF     0       0      86,702 cells
ci-2            2         CI, det. rte   +67.9 core   n/a        n/a        0       0      86,720 cells
signoff-6       2         sign-off       +23.7 func   0          1.8 FF     0       0      86,710 cells
ci-3            2         CI, det. rte   n/a          n/a        n/a        0       0      86,710 cells
signoff-7       2         sign-off       +23.7 func   0          10.5 FF    0       0      86,710 cells
ci-4            2         CI, det. rte   n/a          n/a        n/a        0       0      86,710 cells
release-1       2         release        +23.7 func   0          10.5 FF    0       0      86,710 cells
equiv-2         2         equivalence    n/a          n/a        n/a        n/a     n/a    86,710 cells
signoff-8       2         sign-off       +23.7 func   0          10.5 FF    0       0      86,710 cells
bench-2         4         RTL bench      n/a          n/a        n/a        n/a     n/a    n/a
lane-1          lane      sign-off       +27.6 func   0          10.7 FF    0       0      35,123 cells
equiv-3         lane, 4   equivalence    n/a          n/a        n/a        n/a     n/a    n/a
lane-2          lane      sign-off       +27.6 func   0          10.7 FF    0       0      35,123 cells
duc4-1          4         sign-off       -292 func    -1.94      6.6 FF     0       0      17,929 own
checks-duc4-1   4         flat checks    n/a          n/a        n/a        n/a     n/a    n/a
duc4-2          4         sign-off       -215.8 func  -0.94      9.4 FF     0       0      17,979 own
checks-duc4-2   4         flat checks    -161.8 flat  -18.7      -356.8     n/a     n/a    158,429 all
ci-5            2, 4      CI, det. rte   n/a          n/a        n/a        0       0      n/a
bench-3         4         RTL bench      n/a          n/a        n/a        n/a     n/a    n/a
lane-3          lane      sign-off       +3.3 func    0          9.8 FF     0       0      34,898 cells
duc4-3          4         sign-off       +11.0 func   0          11.3 FF    0       0      17,916 own
checks-duc4-3   4         flat checks    -9.5 flat    -0.03      -2.9 FF    n/a     n/a    n/a
ci-6            2, 4      CI, det. rte   n/a          n/a        n/a        0       0      n/a
bench-4         2, 4      RTL bench      n/a          n/a        n/a        n/a     n/a    n/a
views-duc4-1    4         views          +11.0 func   0          11.3 FF    0       0      17,916 own
diag-1          4         flat timing    -4.0 flat    -0.004     -2.9 FF    n/a     n/a    n/a
context-1       lane, 4   flat checks    +7.0 flat    0          6.3 FF     0       0      n/a
signoff-9       2         sign-off       +52.1 func   0          10.9 FF    0       0      86,544 cells
lane-4          lane      sign-off       +17.9 func   0          8.8 FF     0       0      34,622 cells
duc4-4          4         sign-off       +17.1 func   0          11.6 FF    0       0      17,954 own
checks-duc4-4   4         flat checks    +9.2 flat    0          10.6 FF    n/a     n/a    189,115 all
ci-7            2, 4      CI, early      n/a          n/a        n/a        0       0      n/a
ci-8            2, 4      CI, det. rte   n/a          n/a        n/a        0       0      n/a
clock-spread-1  4         flat clocks    n/a          n/a        n/a        n/a     n/a    n/a
crosstalk-1     4         flat timing    -933.6 est.  n/a        -10.2 FF   n/a     n/a    n/a
signoff-10      2         sign-off       +52.1 func   0          10.9 FF    0       0      86,544 cells
duc4-5          4         sign-off       +25.3 func   0          5.9 FF     0       0      17,954 own
ci-9            2, 4      CI, ECO        n/a          n/a        n/a        0       0      n/a
views-duc4-2    4         views          +25.3 func   0          5.9 FF     0       0      17,954 own
views-duc4-3    4         views          +25.3 func   0          5.9 FF     0       0      17,954 own
release-2       2, 4      release        +17.9 func   0          5.9 FF     0       0      three levels
ci-10           2, 4      CI, ECO        n/a          n/a        n/a        0       0      n/a
bench-5         2, 4      RTL bench      n/a          n/a        n/a        n/a     n/a    n/a
scan-en-1       2, lane   shift timing   +2,063       0          9.3 FF     n/a     n/a    n/a
gate-1          2, 4      CI gate        +13.5 core   n/a        -15.6 FF   n/a     0      n/a
signoff-11      2         sign-off       +53.1 func   0          11.2 FF    0       0      86,245 cells
lane-5          lane      sign-off       +14.5 func   0          8.7 FF     0       0      34,712 cells
duc4-6          4         sign-off       +19.6 func   0          7.7 FF     0       0      17,880 own
ci-11           2, 4      CI, ECO        n/a          n/a        n/a        0       0      n/a
ci-12           2, 4      CI, ECO        n/a          n/a        n/a        0       0      n/a
signoff-12      2         sign-off       +43.4 func   0          10.6 FF    0       0      86,245 cells
lane-6          lane      sign-off       +24.5 func   0          10.0 FF    0       0      34,712 cells
ci-13           2, 4      CI, ECO        n/a          n/a        n/a        0       0      n/a
ci-14           2, 4      CI, gate       n/a          n/a        n/a        0       0      n/a
duc4-7          4         sign-off       +27.4 func   0          9.9 FF     0       0      17,812 own
ci-15           2, 4      CI, ECO        n/a          n/a        n/a        0       0      n/a
ci-17           2, 4      CI, ECO        n/a          n/a        n/a        0       0      n/a
mutants-3       2, 4      sign-off       +24.5 func   0          9.9 FF     0       0      three levels
==============  ========  =============  ===========  =========  =========  ======  =====  ============

Records: synth-1_, place-1_, bench-1_, route-1_, mutants-1_, signoff-1_, skew-1_, signoff-2_,
equiv-1_, signoff-3_, signoff-4_, ibuf-1_, ci-1_, mutants-2_, skew-2_,
views-1_, signoff-5_, ci-2, ci-3, ci-4 and ci-5 (recorded with ci-1), signoff-6_, signoff-7_, release-1_,
equiv-2_, signoff-8_, bench-2_, lane-1_, equiv-3_, lane-2_, duc4-1_, checks-duc4-1_, duc4-2_,
checks-duc4-2_, bench-3_, lane-3_, duc4-3_, checks-duc4-3_, bench-4_, views-duc4-1_, diag-1_, context-1_,
signoff-9_, lane-4_, duc4-4_, checks-duc4-4_, clock-spread-1_, crosstalk-1_, signoff-10_, duc4-5_, views-duc4-2_, views-duc4-3_, release-2_, bench-5_, scan-en-1_, gate-1_, signoff-11_, lane-5_, duc4-6_, signoff-12_, lane-6_, duc4-7_ and mutants-3_ (ci-6 to ci-15 and ci-17 are recorded with ci-1). Rows of the lane give its own figures, and the sign-off rows of duc4 time the top through the
lane's models; the flat rows of duc4 read both levels together. The placement run place-2 is the first at two lanes with
the pipelined RTL, recorded in route-1, and route-2 is the routing of the
layout that signoff-2 judged, recorded there; its hold miss was repaired by
the ECO stage before sign-off. ``signoff.csv`` holds the main figures of the
last whole run, written by the sign-off command's ``--record``. The release-2
and mutants-3 rows give the worst figure over their three levels (the lane's
setup and duc4's hold). The crosstalk-1 row gives the estimate with the switching-neighbour
term.

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
.. _bench-1: bench-1.rst
.. _route-1: route-1.rst
.. _mutants-1: mutants-1.rst
.. _signoff-1: signoff-1.rst
.. _skew-1: skew-1.rst
.. _signoff-2: signoff-2.rst
.. _equiv-1: equiv-1.rst
.. _signoff-3: signoff-3.rst
.. _signoff-4: signoff-4.rst
.. _ibuf-1: ibuf-1.rst
.. _ci-1: ci-1.rst
.. _mutants-2: mutants-2.rst
.. _skew-2: skew-2.rst
.. _views-1: views-1.rst
.. _signoff-5: signoff-5.rst
.. _signoff-6: signoff-6.rst
.. _signoff-7: signoff-7.rst
.. _release-1: release-1.rst
.. _equiv-2: equiv-2.rst
.. _signoff-8: signoff-8.rst
.. _bench-2: bench-2.rst
.. _lane-1: lane-1.rst
.. _equiv-3: equiv-3.rst
.. _lane-2: lane-2.rst
.. _duc4-1: duc4-1.rst
.. _checks-duc4-1: checks-duc4-1.rst
.. _duc4-2: duc4-2.rst
.. _checks-duc4-2: checks-duc4-2.rst
.. _bench-3: bench-3.rst
.. _lane-3: lane-3.rst
.. _duc4-3: duc4-3.rst
.. _checks-duc4-3: checks-duc4-3.rst
.. _bench-4: bench-4.rst
.. _views-duc4-1: views-duc4-1.rst
.. _diag-1: diag-1.rst
.. _context-1: context-1.rst
.. _signoff-9: signoff-9.rst
.. _lane-4: lane-4.rst
.. _duc4-4: duc4-4.rst
.. _checks-duc4-4: checks-duc4-4.rst
.. _clock-spread-1: clock-spread-1.rst
.. _crosstalk-1: crosstalk-1.rst
.. _signoff-10: signoff-10.rst
.. _duc4-5: duc4-5.rst
.. _views-duc4-2: views-duc4-2.rst
.. _views-duc4-3: views-duc4-3.rst
.. _release-2: release-2.rst
.. _bench-5: bench-5.rst
.. _scan-en-1: scan-en-1.rst
.. _gate-1: gate-1.rst
.. _signoff-11: signoff-11.rst
.. _lane-5: lane-5.rst
.. _duc4-6: duc4-6.rst
.. _signoff-12: signoff-12.rst
.. _lane-6: lane-6.rst
.. _duc4-7: duc4-7.rst
.. _mutants-3: mutants-3.rst

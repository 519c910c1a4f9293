Runs
====

Every run that decided something has a record in this folder. Slacks are the
worst setup and hold slack at SS of the named clock, in ps. Overflow is the
global router's, and DRC is the detailed router's violation count.

==========  ========  =============  ===========  =========  =========  ======  ===  ============
run         lanes     stage reached  WNS (ps)     TNS (ns)   hold (ps)  overfl  DRC  area (um2)
==========  ========  =============  ===========  =========  =========  ======  ===  ============
synth-1     4, 3, 2   synthesis      -183 est.    -61.1      n/a        n/a     n/a  38,298 (4)
place-1     4         placement      -138.7 div2  n/a        20.3       n/a     n/a  42,205
bench-1     4         RTL bench      n/a          n/a        n/a        n/a     n/a  n/a
==========  ========  =============  ===========  =========  =========  ======  ===  ============

Records: synth-1_, place-1_, bench-1_.

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
.. _bench-1: bench-1.rst

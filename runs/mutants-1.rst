Mutants and coverage
====================

The sign-off command's coverage and mutant checks ran on the bench of eleven
runs (4 cores). Coverage passed at 98.8% of lines and 97.1% of branches. The
bench caught 23 of 30 mutants over all modules (26 needed) and 15 of 20 in
control logic (14 needed), so mutants failed.

The survivors asked for better tests, and the RTL was left as it was. The
drops run now overflows one lane's drop counter past eight words, the lanes
run sends late descriptors that must not stall the port, and a twelfth run,
regions, fills one stream's region to the fh_ready threshold and restarts
flushed OFDM streams at a written index.

==========  ===========  ==============
run         all modules  control logic
==========  ===========  ==============
before      23 of 30     15 of 20
after       26 of 30     16 of 20
==========  ===========  ==============

Four survivors remain over all modules (14, 15, 24, 25) and four in control
logic (91, 92, 102, 106). Each changes nothing that the specification makes
visible at a port: a second reset path that the lane reset covers, a Gray
pointer error inside the output buffer's margin, a one-index tighter timer
lead, a register already 0 in the idle state, an underflow in the first cycle
of a flush, a sequencer release two clk_core cycles earlier, a disable noticed
one cycle later with the same index, and an extra idle read of the input
buffer.

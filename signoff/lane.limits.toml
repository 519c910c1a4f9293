# Apurimac-DUC, the specification's limits for the hardened lane of duc4
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 33,000 cells a lane
cells = 66000

# the lane's share of the 3% static drop; the top's grid takes the rest
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# IR analysis: 1.5 mW per single-port macro, 2.0 mW per two-clock macro
[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.5
fakeram7_64x256 = 1.5
fakeregfile_128x64 = 2.0

# functional clocks at the lane's ports: setup uncertainty 3% of each
# period, hold 8 ps; the divided clocks keep their duc4 names
[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.008, 0.0445]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 2.963
uncertainty_ns = [0.008, 0.0889]

[[timing.clock]]
name = "clk_fh"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

# scan shift at 200 MHz, dividers bypassed in duc4
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Apurimac-DUC, the specification's limits for the four-lane derivative duc4
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 27,000 own cells, the lanes hardened
cells = 54000

# the top grid's share of the 3% static drop, down to the lanes' pins
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# IR analysis: 1.5 mW per single-port macro, 2.0 mW per two-clock macro;
# each lane draws its own run's power
[power.macro_mw]
fakeram7_256x32 = 1.5
fakeregfile_64x64 = 2.0

# functional clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0223]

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

[[timing.clock]]
name = "clk_jesd"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.1221]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 200 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# West: fronthaul, the deframer abuts
[[timing.port]]
name = "fh_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# East: JESD204C transport, across a channel
[[timing.port]]
name = "jesd_*"
modes = ["func"]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# South: register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift: every port against its chain's 200 MHz clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# functional drivers and loads on clocks, resets and scan controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: one sample per antenna per clk_jesd cycle
[[goal]]
figure = "bench_east_samples_pct"
min = 100

# outline at the derivative's RTL freeze: 1.2:1 at 66% starting utilization
# of every level's cells and macros (41,777 um2), even rows, with the core
# ring (64,600 um2), plus one row
[[goal]]
figure = "die_area_um2"
max = 64700

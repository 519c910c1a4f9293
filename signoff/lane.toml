include = "signoff/lane.limits.toml"
design = "designs/lane.json"
patience = 3

# clk_div2, clk_div4 and clk_lane_div4 are pulses of the top's clk_core:
# every clk_div4 edge meets a clk_div2 edge, and clk_lane_div4 is clk_div4
# behind the lane's gate
related_clocks = [["clk_div2", "clk_div4", "clk_lane_div4"]]

[files]
synth = "build/lane/synth/lane.v"
def = "build/lane/final/lane.def"
gds = "build/lane/final/lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# the layout's view of the input buffer, written by flow/abstracts.sh
[[macro]]
name = "fakeregfile_128x64"
lef = "build/abstracts/fakeregfile_128x64.lef"
model = ["sim/macros/fakeregfile_128x64.v"]

# the output buffers stand in the top, which the bench simulates around the lane
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# The gated clk_div4 branch is a clock of its own at the lane's ports, with
# the specification's period and uncertainty of clk_div4
[[timing.clock]]
name = "clk_lane_div4"
modes = ["func"]
period_ns = 2.963
uncertainty_ns = [0.008, 0.0889]

# Port budgets of the lane, as the top's paths leave them to it. Every pin is
# driven and loaded like a functional port of duc. Every budget carries the
# 30 ps clock window between the top's sinks and the lane's. The clk_fh scan
# chain carries no data in mission mode and keeps 100 ps of outside delay,
# and shift mode gives every port 1 ns.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# fronthaul side on clk_fh
[[timing.port]]
name = "fh_*"
modes = ["func"]
input_ns = [0.0, 1.054]
output_ns = [0.0, 1.054]

[[timing.port]]
name = "rst_fh_sn"
modes = ["func"]
input_ns = [0.0, 1.054]

# ramp tables and register access on clk_div4
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.2152]
output_ns = [0.0, 1.2152]

[[timing.port]]
name = "ramp_*"
modes = ["func"]
input_ns = [0.0, 1.2152]
output_ns = [0.0, 1.2152]

[[timing.port]]
name = "lane_gate_enable"
modes = ["func"]
output_ns = [0.0, 1.2152]

# the frame timer's lockstep loop, budgets derived together
[[timing.port]]
name = "frame_timer*"
modes = ["func"]
input_ns = [0.0, 0.23]

[[timing.port]]
name = "index_go"
modes = ["func"]
input_ns = [0.0, 1.23]

[[timing.port]]
name = "lane_ready"
modes = ["func"]
output_ns = [0.0, 1.9441]

# combiner on clk_core, counted from the divided clocks
[[timing.port]]
name = "combiner_index*"
modes = ["func"]
input_ns = [0.0, 2.393]

[[timing.port]]
name = "window_*"
modes = ["func"]
output_ns = [0.0, 2.6226]

[[timing.port]]
name = "hand_*"
modes = ["func"]
input_ns = [0.0, 0.9115]
output_ns = [0.0, 1.1411]

# core resets, with 470 ps of the clk_core cycle for their fan-out
[[timing.port]]
name = "rst_div4_sn"
modes = ["func"]
input_ns = [0.0, 2.493]

[[timing.port]]
name = "rst_div2_sn"
modes = ["func"]
input_ns = [0.0, 1.0115]

# core-family scan chains, which meet duc4's scan ports within a clk_core cycle
[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 2.393]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 2.6226]

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 2.393]

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 2.6226]

[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 2.393]

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 2.6226]

[[allow]]
what = "unread_input"
names = ["combiner_index[0]", "combiner_index[1]"]
reason = "the lane compares the combiner index with the window end in steps of four samples, so the two low bits cannot change the result"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no divider or reset bypass, and scan_en alone selects the scan inputs; the port stays so that duc4 wires every lane as it wires duc's scan"

# Asynchronous crossings between clk_fh and clk_div4
[[crossing]]
scheme = "synchroniser"
from = ["u_control.lane_clear", "u_control.lane_open", "u_control.mode_gsm", "u_input.flush_ack", "u_input.read_gray", "u_input.write_gray", "fh_flush_request"]
reason = "Gray-coded pointers and level handshakes, each bit through a two-flop synchronizer; the deframer's flush request is a level that stands until the lane acknowledges it"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload,period_ns=0.7407"

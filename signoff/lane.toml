include = "signoff/lane.limits.toml"
design = "designs/lane.json"
patience = 3

# clk_div2 and clk_div4 are both pulses of the top's clk_core, and every
# clk_div4 edge meets a clk_div2 edge
related_clocks = [["clk_div2", "clk_div4"]]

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

# Port budgets of the lane, as the top's paths leave them to it. Every pin is
# driven and loaded like a functional port of duc. The scan ports carry no
# data in mission mode and keep 100 ps of outside delay, and shift mode gives
# every port 1 ns.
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
input_ns = [0.0, 1.024]
output_ns = [0.0, 1.024]

[[timing.port]]
name = "rst_fh_sn"
modes = ["func"]
input_ns = [0.0, 1.024]

# frame timer, ramp tables and ring on clk_div4
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.185]
output_ns = [0.0, 1.185]

[[timing.port]]
name = "ramp_*"
modes = ["func"]
input_ns = [0.0, 1.185]
output_ns = [0.0, 1.185]

[[timing.port]]
name = "frame_timer*"
modes = ["func"]
input_ns = [0.0, 1.185]

[[timing.port]]
name = "index_go"
modes = ["func"]
input_ns = [0.0, 1.185]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 1.185]

# combiner on clk_core, counted from the divided clocks
[[timing.port]]
name = "combiner_index*"
modes = ["func"]
input_ns = [0.0, 2.363]

[[timing.port]]
name = "window_*"
modes = ["func"]
output_ns = [0.0, 2.592]

[[timing.port]]
name = "hand_*"
modes = ["func"]
input_ns = [0.0, 0.881]
output_ns = [0.0, 1.111]

# core resets, with 450 ps of the clk_core cycle for their fan-out
[[timing.port]]
name = "rst_div4_sn"
modes = ["func"]
input_ns = [0.0, 2.513]

[[timing.port]]
name = "rst_div2_sn"
modes = ["func"]
input_ns = [0.0, 1.031]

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

include = "signoff/duc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/duc.v"
def = "build/final/duc.def"
gds = "build/final/duc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# The scan ports carry no data in mission mode, where they keep 100 ps of
# outside delay on their chain's clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Committed hand-off views, renewed by make handoff
[[rebuilt]]
committed = "handoff/duc.lef"
built = "build/handoff/duc.lef"

[[rebuilt]]
committed = "handoff/duc_func_ss.lib"
built = "build/handoff/duc_func_ss.lib"

[[rebuilt]]
committed = "handoff/duc_func_tt.lib"
built = "build/handoff/duc_func_tt.lib"

[[rebuilt]]
committed = "handoff/duc_func_ff.lib"
built = "build/handoff/duc_func_ff.lib"

[[rebuilt]]
committed = "handoff/duc_shift_ss.lib"
built = "build/handoff/duc_shift_ss.lib"

[[rebuilt]]
committed = "handoff/duc_shift_tt.lib"
built = "build/handoff/duc_shift_tt.lib"

[[rebuilt]]
committed = "handoff/duc_shift_ff.lib"
built = "build/handoff/duc_shift_ff.lib"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["fh_tag[2]"]
reason = "bit 2 of the fronthaul tag is reserved and ignored by the interface"

# Asynchronous crossings
# Gray pointers, flush handshakes, ring request and acknowledge, and the drop
# counters each pass through a two-flop sync_bit.
[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_lane.u_control.lane_clear", "gen_lane[*].u_lane.u_control.lane_open", "gen_lane[*].u_lane.u_control.mode_gsm", "gen_lane[*].u_lane.u_input.flush_ack", "gen_lane[*].u_lane.u_input.read_gray", "gen_lane[*].u_lane.u_input.write_gray", "u_out_buffer.flush_ack", "u_out_buffer.write_gray", "u_out_buffer.read_gray", "u_out_buffer.flush_request", "u_reg_access.ack", "u_ring_node.request", "u_fh_deframer.flush_pending", "u_fh_deframer.absent_gray", "u_fh_deframer.lanes[*].gray"]
gated_by = ["u_clock_reset.divided_release", "u_clock_reset.core_release"]
reason = "Gray-coded pointers and counters and level handshakes, each bit through a two-flop synchronizer; the core-derived synchronizers are cleared by the reset sequencer's release registers, which rst_core_n drives through its reset synchronizer"

# Ring data is held while the request or acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["u_reg_access.error", "u_reg_access.read_data"]
reason = "read data and error are held by clk_div4 and sampled when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_data", "u_ring_node.address_high", "u_ring_node.address_low", "u_ring_node.write"]
reason = "address, data and direction are held by clk_ring while the request is up and taken after the synchronized request rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fh_n", "rst_jesd_n", "rst_ring_n"]
to = ["u_clock_reset.u_sync_*.first_stage", "u_clock_reset.u_sync_*.second_stage"]
reason = "each port reset is released through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fh_n", "rst_jesd_n"]
to = ["u_fh_deframer.ready", "u_jesd_tx.port_valid"]
reason = "fh_ready and jesd_valid are cleared asynchronously by every reset behind their port and released through their port clock's reset synchronizer, so no transfer is taken or presented once a reset starts"

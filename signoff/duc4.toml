include = "signoff/duc4.limits.toml"
design = "designs/duc4.json"
patience = 3

[files]
synth = "build/duc4/synth/duc4.v"
def = "build/duc4/final/duc4.def"
gds = "build/duc4/final/duc4.gds"

[[mode]]
name = "func"
sdc = ["constraints/duc4/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duc4/shift.sdc"]

# the hardened lane, placed four times
[[macro]]
name = "lane"
lef = "build/lane/handoff/lane.lef"
gds = "build/lane/handoff/lane.gds"
lib = { slow = "build/lane/handoff/lane_func_ss.lib", typical = "build/lane/handoff/lane_func_tt.lib", fast = "build/lane/handoff/lane_func_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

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

# committed hand-off views of duc4
[[rebuilt]]
committed = "handoff/duc4.lef"
built = "build/duc4/handoff/duc4.lef"

[[rebuilt]]
committed = "handoff/duc4_func_ss.lib"
built = "build/duc4/handoff/duc4_func_ss.lib"

[[rebuilt]]
committed = "handoff/duc4_func_tt.lib"
built = "build/duc4/handoff/duc4_func_tt.lib"

[[rebuilt]]
committed = "handoff/duc4_func_ff.lib"
built = "build/duc4/handoff/duc4_func_ff.lib"

[[rebuilt]]
committed = "handoff/duc4_shift_ss.lib"
built = "build/duc4/handoff/duc4_shift_ss.lib"

[[rebuilt]]
committed = "handoff/duc4_shift_tt.lib"
built = "build/duc4/handoff/duc4_shift_tt.lib"

[[rebuilt]]
committed = "handoff/duc4_shift_ff.lib"
built = "build/duc4/handoff/duc4_shift_ff.lib"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["fh_tag[2]"]
reason = "bit 2 of the fronthaul tag is reserved and ignored by the interface"

# Asynchronous crossings of duc's own logic, under u_duc
# The lanes' crossings are listed in the lane's own run.
[[crossing]]
scheme = "synchroniser"
from = ["u_duc.u_out_buffer.flush_ack", "u_duc.u_out_buffer.write_gray", "u_duc.u_out_buffer.read_gray", "u_duc.u_out_buffer.flush_request", "u_duc.u_reg_access.ack", "u_duc.u_ring_node.request", "u_duc.u_fh_deframer.absent_gray", "u_duc.u_fh_deframer.lanes[*].gray"]
gated_by = ["u_duc.u_clock_reset.divided_release", "u_duc.u_clock_reset.core_release"]
reason = "Gray-coded pointers and counters and level handshakes, each bit through a two-flop synchronizer; the core-derived synchronizers are cleared by the reset sequencer's release registers, which rst_core_n drives through its reset synchronizer"

# The flush request is synchronized inside each lane, behind its pin
[[crossing]]
scheme = "other"
from = ["u_duc.u_fh_deframer.flush_pending"]
to = ["u_duc.gen_lane[*].u_lane.fh_flush_request"]
reason = "the deframer's flush request is a level held until every lane acknowledges it, and each lane takes it into clk_div4 through a two-flop synchronizer of its own, which the lane's run checks"

[[crossing]]
scheme = "qualified"
from = ["u_duc.u_reg_access.error", "u_duc.u_reg_access.read_data"]
reason = "read data and error are held by clk_div4 and sampled when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_duc.u_ring_node.write_data", "u_duc.u_ring_node.address_high", "u_duc.u_ring_node.address_low", "u_duc.u_ring_node.write"]
reason = "address, data and direction are held by clk_ring while the request is up and taken after the synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fh_n", "rst_jesd_n", "rst_ring_n"]
to = ["u_duc.u_clock_reset.u_sync_*.first_stage", "u_duc.u_clock_reset.u_sync_*.second_stage"]
reason = "each port reset is released through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fh_n", "rst_jesd_n"]
to = ["u_duc.u_fh_deframer.ready", "u_duc.u_jesd_tx.port_valid"]
reason = "fh_ready and jesd_valid are cleared asynchronously by every reset behind their port and released through their port clock's reset synchronizer, so no transfer is taken or presented once a reset starts"

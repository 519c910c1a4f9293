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

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["fh_tag[2]"]
reason = "bit 2 of the fronthaul tag is reserved and ignored by the interface"

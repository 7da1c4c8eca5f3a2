include = "signoff/gce_top.limits.toml"
design = "designs/gce_top.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gce_top_shift.sdc"]

# Scan ports carry no functional data, so in functional mode they get 40% of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# Shift mode runs every clock at 5 ns, and the tester gets 40% of it at each port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "gce_lane"
lef = "build/lane/views/gce_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/gce_lane_ss.lib", typical = "build/lane/views/gce_lane_tt.lib", fast = "build/lane/views/gce_lane_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset may assert at any time and enters through the two-flop reset synchronizer"

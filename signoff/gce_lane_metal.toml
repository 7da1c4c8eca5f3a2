# The lane after the metal-only change: spare cells wired on the late change's routed database
include = "signoff/gce_lane.limits.toml"
design = "designs/gce_lane_metal.json"

[files]
synth = "build/metal/lane/synth.v"
def = "build/metal/lane/final.def"
gds = "build/metal/lane/final.gds"

# Only wires and vias change: every cell of the late change keeps its master and place, fill
# included, and the change takes spare cells that are already placed
[frozen]
start = "build/eco/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Speed grade 1.06 GHz: the constraints take clk 943 ps and clk_ctl 1,886 ps
[[mode]]
name = "func"
sdc = ["constraints/gce_lane_func.sdc"]
vars = { GCE_GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/gce_lane_shift.sdc"]
vars = { GCE_GRADE = "standard" }

# Lane port budget: 60% of the period outside the lane, 40% inside, from the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

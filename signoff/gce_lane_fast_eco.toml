# The lane after the late change at the 1.25 GHz grade: the ECO's gates on the frozen database
include = "signoff/gce_lane_fast.limits.toml"
design = "designs/gce_lane_eco.json"

[files]
synth = "build/eco/lane/synth.v"
def = "build/eco/lane/final.def"
gds = "build/eco/lane/final.gds"

# The ECO keeps the frozen lane's outline, pins and placement. Its two flag
# registers are new sinks of the clock tree's leaf beside histogram_spare.
[frozen]
start = "build/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_nonfinite_0", "eco_nonfinite_1"]
reason = "the non-finite flag of each histogram bank is a new register on the lane clock"

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Speed grade 1.25 GHz: the constraints take clk 800 ps and clk_ctl 1,600 ps
[[mode]]
name = "func"
sdc = ["constraints/gce_lane_func.sdc"]
vars = { GCE_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/gce_lane_shift.sdc"]
vars = { GCE_GRADE = "fast" }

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

# The workload runs the bench at this grade's period
[power]
workload = "test=workload,cases=cases +period_ns=0.8"

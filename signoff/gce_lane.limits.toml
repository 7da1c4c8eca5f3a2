# gce_lane: the lane partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 24000                      # ceiling: about twice the 11,300 cells synthesized at HIST_BINS = 96

[limits]
ir_drop_pct = 1.0                  # the lane's share of 3% per rail; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 3.0 }

# The frozen outline: 135.54 x 67.77 um, from 53% utilization at the first floorplan
[[goal]]
figure = "die_area_um2"
max = 9186

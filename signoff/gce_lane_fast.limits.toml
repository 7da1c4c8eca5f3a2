# gce_lane_fast: the lane at the 1.25 GHz grade, on the outline, pins and macro placement of the 1.06 GHz grade
kind = "block"
kit = "asap7"
cells = 24000                      # ceiling: about twice the 11,300 cells synthesized at HIST_BINS = 96

[limits]
ir_drop_pct = 1.2                  # the lane's share of 3% per rail at this grade, where its macros draw more; the top has 1.8%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 3.0 }

# The outline of the 1.06 GHz grade: 135.54 x 67.77 um
[[goal]]
figure = "die_area_um2"
max = 9186

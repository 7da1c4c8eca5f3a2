# gce_top_fast: the top and its eight lanes at the 1.25 GHz grade, on the outline and pins of the 1.06 GHz grade
kind = "block"
kit = "asap7"
cells = 70000                      # ceiling: about twice the top's own 34,700 synthesized cells, most of them in the egress record queue

[limits]
ir_drop_pct = 1.8                  # the top's share of 3% per rail at this grade; each lane has 1.2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.030]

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

# The neighbours' delays are the same at both grades
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_ingress_elements_per_cycle"
min = 16.0

# The outline of the 1.06 GHz grade: 583.092 x 199.260 um
[[goal]]
figure = "die_area_um2"
max = 116187

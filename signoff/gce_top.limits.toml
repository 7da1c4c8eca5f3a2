# gce_top: the top logic and the eight placed lanes
kind = "block"
kit = "asap7"
cells = 70000                      # ceiling: about twice the top's own 34,700 synthesized cells, most of them in the egress record queue

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each lane has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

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

# The frozen outline: 583.092 x 199.260 um, eight lanes, three 11.34 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 116187

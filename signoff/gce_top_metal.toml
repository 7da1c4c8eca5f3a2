# The top after the metal-only change: its frozen layout with the lanes changed in metal
include = "signoff/gce_top.limits.toml"
design = "designs/gce_top_metal.json"
patience = 4
# clk_ctl is clk divided by two outside the block with its rising edges on clk's, so the two have a fixed phase
related_clocks = [["clk", "clk_ctl"]]

[files]
synth = "build/top/synth.v"
def = "build/metal/top/final.def"
gds = "build/metal/top/final.gds"

# The change is inside the lanes. The top's database is the frozen one, so its
# netlist is compared with the frozen netlist
[frozen]
start = "build/top/final.v"
keep = ["ports", "netlist", "logic"]

# Speed grade 1.06 GHz: the constraints take clk 943 ps and clk_ctl 1,886 ps
[[mode]]
name = "func"
sdc = ["constraints/gce_top_func.sdc"]
vars = { GCE_GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/gce_top_shift.sdc"]
vars = { GCE_GRADE = "standard" }

# Scan ports carry no functional data, so in functional mode they get 40% of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Shift mode runs every clock at 5 ns, and the tester gets 40% of it at each port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "gce_lane"
lef = "build/metal/lane/views/gce_lane.lef"
gds = "build/metal/lane/final.gds"
lib = { slow = "build/metal/lane/views/gce_lane_ss.lib", typical = "build/metal/lane/views/gce_lane_tt.lib", fast = "build/metal/lane/views/gce_lane_ff.lib" }
# The lane run of this grade and design, for levels and the lanes' power
report = "build/signoff/gce_lane_metal/report.json"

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
reason = "the scan chains are stitched by location after global placement, and the top's own chains again by clock branch after the clock tree"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset may assert at any time and enters through the two-flop reset synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, and the interface ignores address bits [1:0]"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]"]
reason = "no register has a writable field in bits 13 to 11: k ends at bit 10 and the tile base starts at bit 14"

[[allow]]
what = "constant_output"
names = ["s_axil_rresp"]
reason = "every read answers OKAY, also at an address that names no register"

# Feed points stand for the NIC's upper grid: each rail's bumps on a 50 um grid, VDD from
# (25, 25) um and VSS from (50, 25) um. A bump is about 16 um across, so it feeds every M9 strap of
# its net that it covers, at three points along each (flow/top/feed_points.py on the final DEF).
[power]
sources.VDD = [
    ["M9", 29.331, 19.000],
    ["M9", 29.331, 25.000],
    ["M9", 29.331, 31.000],
    ["M9", 23.081, 19.000],
    ["M9", 23.081, 25.000],
    ["M9", 23.081, 31.000],
    ["M9", 79.331, 19.000],
    ["M9", 79.331, 25.000],
    ["M9", 79.331, 31.000],
    ["M9", 73.081, 19.000],
    ["M9", 73.081, 25.000],
    ["M9", 73.081, 31.000],
    ["M9", 129.331, 19.000],
    ["M9", 129.331, 25.000],
    ["M9", 129.331, 31.000],
    ["M9", 123.081, 19.000],
    ["M9", 123.081, 25.000],
    ["M9", 123.081, 31.000],
    ["M9", 179.331, 19.000],
    ["M9", 179.331, 25.000],
    ["M9", 179.331, 31.000],
    ["M9", 173.081, 19.000],
    ["M9", 173.081, 25.000],
    ["M9", 173.081, 31.000],
    ["M9", 229.331, 19.000],
    ["M9", 229.331, 25.000],
    ["M9", 229.331, 31.000],
    ["M9", 223.081, 19.000],
    ["M9", 223.081, 25.000],
    ["M9", 223.081, 31.000],
    ["M9", 279.331, 19.000],
    ["M9", 279.331, 25.000],
    ["M9", 279.331, 31.000],
    ["M9", 273.081, 19.000],
    ["M9", 273.081, 25.000],
    ["M9", 273.081, 31.000],
    ["M9", 329.331, 19.000],
    ["M9", 329.331, 25.000],
    ["M9", 329.331, 31.000],
    ["M9", 323.081, 19.000],
    ["M9", 323.081, 25.000],
    ["M9", 323.081, 31.000],
    ["M9", 379.331, 19.000],
    ["M9", 379.331, 25.000],
    ["M9", 379.331, 31.000],
    ["M9", 373.081, 19.000],
    ["M9", 373.081, 25.000],
    ["M9", 373.081, 31.000],
    ["M9", 429.331, 19.000],
    ["M9", 429.331, 25.000],
    ["M9", 429.331, 31.000],
    ["M9", 423.081, 19.000],
    ["M9", 423.081, 25.000],
    ["M9", 423.081, 31.000],
    ["M9", 479.331, 19.000],
    ["M9", 479.331, 25.000],
    ["M9", 479.331, 31.000],
    ["M9", 473.081, 19.000],
    ["M9", 473.081, 25.000],
    ["M9", 473.081, 31.000],
    ["M9", 529.331, 19.000],
    ["M9", 529.331, 25.000],
    ["M9", 529.331, 31.000],
    ["M9", 523.081, 19.000],
    ["M9", 523.081, 25.000],
    ["M9", 523.081, 31.000],
    ["M9", 579.331, 19.000],
    ["M9", 579.331, 25.000],
    ["M9", 579.331, 31.000],
    ["M9", 573.081, 19.000],
    ["M9", 573.081, 25.000],
    ["M9", 573.081, 31.000],
    ["M9", 29.331, 69.000],
    ["M9", 29.331, 75.000],
    ["M9", 29.331, 81.000],
    ["M9", 23.081, 69.000],
    ["M9", 23.081, 75.000],
    ["M9", 23.081, 81.000],
    ["M9", 79.331, 69.000],
    ["M9", 79.331, 75.000],
    ["M9", 79.331, 81.000],
    ["M9", 73.081, 69.000],
    ["M9", 73.081, 75.000],
    ["M9", 73.081, 81.000],
    ["M9", 129.331, 69.000],
    ["M9", 129.331, 75.000],
    ["M9", 129.331, 81.000],
    ["M9", 123.081, 69.000],
    ["M9", 123.081, 75.000],
    ["M9", 123.081, 81.000],
    ["M9", 179.331, 69.000],
    ["M9", 179.331, 75.000],
    ["M9", 179.331, 81.000],
    ["M9", 173.081, 69.000],
    ["M9", 173.081, 75.000],
    ["M9", 173.081, 81.000],
    ["M9", 229.331, 69.000],
    ["M9", 229.331, 75.000],
    ["M9", 229.331, 81.000],
    ["M9", 223.081, 69.000],
    ["M9", 223.081, 75.000],
    ["M9", 223.081, 81.000],
    ["M9", 279.331, 69.000],
    ["M9", 279.331, 75.000],
    ["M9", 279.331, 81.000],
    ["M9", 273.081, 69.000],
    ["M9", 273.081, 75.000],
    ["M9", 273.081, 81.000],
    ["M9", 329.331, 69.000],
    ["M9", 329.331, 75.000],
    ["M9", 329.331, 81.000],
    ["M9", 323.081, 69.000],
    ["M9", 323.081, 75.000],
    ["M9", 323.081, 81.000],
    ["M9", 379.331, 69.000],
    ["M9", 379.331, 75.000],
    ["M9", 379.331, 81.000],
    ["M9", 373.081, 69.000],
    ["M9", 373.081, 75.000],
    ["M9", 373.081, 81.000],
    ["M9", 429.331, 69.000],
    ["M9", 429.331, 75.000],
    ["M9", 429.331, 81.000],
    ["M9", 423.081, 69.000],
    ["M9", 423.081, 75.000],
    ["M9", 423.081, 81.000],
    ["M9", 479.331, 69.000],
    ["M9", 479.331, 75.000],
    ["M9", 479.331, 81.000],
    ["M9", 473.081, 69.000],
    ["M9", 473.081, 75.000],
    ["M9", 473.081, 81.000],
    ["M9", 529.331, 69.000],
    ["M9", 529.331, 75.000],
    ["M9", 529.331, 81.000],
    ["M9", 523.081, 69.000],
    ["M9", 523.081, 75.000],
    ["M9", 523.081, 81.000],
    ["M9", 579.331, 69.000],
    ["M9", 579.331, 75.000],
    ["M9", 579.331, 81.000],
    ["M9", 573.081, 69.000],
    ["M9", 573.081, 75.000],
    ["M9", 573.081, 81.000],
    ["M9", 29.331, 119.000],
    ["M9", 29.331, 125.000],
    ["M9", 29.331, 131.000],
    ["M9", 23.081, 119.000],
    ["M9", 23.081, 125.000],
    ["M9", 23.081, 131.000],
    ["M9", 79.331, 119.000],
    ["M9", 79.331, 125.000],
    ["M9", 79.331, 131.000],
    ["M9", 73.081, 119.000],
    ["M9", 73.081, 125.000],
    ["M9", 73.081, 131.000],
    ["M9", 129.331, 119.000],
    ["M9", 129.331, 125.000],
    ["M9", 129.331, 131.000],
    ["M9", 123.081, 119.000],
    ["M9", 123.081, 125.000],
    ["M9", 123.081, 131.000],
    ["M9", 179.331, 119.000],
    ["M9", 179.331, 125.000],
    ["M9", 179.331, 131.000],
    ["M9", 173.081, 119.000],
    ["M9", 173.081, 125.000],
    ["M9", 173.081, 131.000],
    ["M9", 229.331, 119.000],
    ["M9", 229.331, 125.000],
    ["M9", 229.331, 131.000],
    ["M9", 223.081, 119.000],
    ["M9", 223.081, 125.000],
    ["M9", 223.081, 131.000],
    ["M9", 279.331, 119.000],
    ["M9", 279.331, 125.000],
    ["M9", 279.331, 131.000],
    ["M9", 273.081, 119.000],
    ["M9", 273.081, 125.000],
    ["M9", 273.081, 131.000],
    ["M9", 329.331, 119.000],
    ["M9", 329.331, 125.000],
    ["M9", 329.331, 131.000],
    ["M9", 323.081, 119.000],
    ["M9", 323.081, 125.000],
    ["M9", 323.081, 131.000],
    ["M9", 379.331, 119.000],
    ["M9", 379.331, 125.000],
    ["M9", 379.331, 131.000],
    ["M9", 373.081, 119.000],
    ["M9", 373.081, 125.000],
    ["M9", 373.081, 131.000],
    ["M9", 429.331, 119.000],
    ["M9", 429.331, 125.000],
    ["M9", 429.331, 131.000],
    ["M9", 423.081, 119.000],
    ["M9", 423.081, 125.000],
    ["M9", 423.081, 131.000],
    ["M9", 479.331, 119.000],
    ["M9", 479.331, 125.000],
    ["M9", 479.331, 131.000],
    ["M9", 473.081, 119.000],
    ["M9", 473.081, 125.000],
    ["M9", 473.081, 131.000],
    ["M9", 529.331, 119.000],
    ["M9", 529.331, 125.000],
    ["M9", 529.331, 131.000],
    ["M9", 523.081, 119.000],
    ["M9", 523.081, 125.000],
    ["M9", 523.081, 131.000],
    ["M9", 579.331, 119.000],
    ["M9", 579.331, 125.000],
    ["M9", 579.331, 131.000],
    ["M9", 573.081, 119.000],
    ["M9", 573.081, 125.000],
    ["M9", 573.081, 131.000],
    ["M9", 29.331, 169.000],
    ["M9", 29.331, 175.000],
    ["M9", 29.331, 181.000],
    ["M9", 23.081, 169.000],
    ["M9", 23.081, 175.000],
    ["M9", 23.081, 181.000],
    ["M9", 79.331, 169.000],
    ["M9", 79.331, 175.000],
    ["M9", 79.331, 181.000],
    ["M9", 73.081, 169.000],
    ["M9", 73.081, 175.000],
    ["M9", 73.081, 181.000],
    ["M9", 129.331, 169.000],
    ["M9", 129.331, 175.000],
    ["M9", 129.331, 181.000],
    ["M9", 123.081, 169.000],
    ["M9", 123.081, 175.000],
    ["M9", 123.081, 181.000],
    ["M9", 179.331, 169.000],
    ["M9", 179.331, 175.000],
    ["M9", 179.331, 181.000],
    ["M9", 173.081, 169.000],
    ["M9", 173.081, 175.000],
    ["M9", 173.081, 181.000],
    ["M9", 229.331, 169.000],
    ["M9", 229.331, 175.000],
    ["M9", 229.331, 181.000],
    ["M9", 223.081, 169.000],
    ["M9", 223.081, 175.000],
    ["M9", 223.081, 181.000],
    ["M9", 279.331, 169.000],
    ["M9", 279.331, 175.000],
    ["M9", 279.331, 181.000],
    ["M9", 273.081, 169.000],
    ["M9", 273.081, 175.000],
    ["M9", 273.081, 181.000],
    ["M9", 329.331, 169.000],
    ["M9", 329.331, 175.000],
    ["M9", 329.331, 181.000],
    ["M9", 323.081, 169.000],
    ["M9", 323.081, 175.000],
    ["M9", 323.081, 181.000],
    ["M9", 379.331, 169.000],
    ["M9", 379.331, 175.000],
    ["M9", 379.331, 181.000],
    ["M9", 373.081, 169.000],
    ["M9", 373.081, 175.000],
    ["M9", 373.081, 181.000],
    ["M9", 429.331, 169.000],
    ["M9", 429.331, 175.000],
    ["M9", 429.331, 181.000],
    ["M9", 423.081, 169.000],
    ["M9", 423.081, 175.000],
    ["M9", 423.081, 181.000],
    ["M9", 479.331, 169.000],
    ["M9", 479.331, 175.000],
    ["M9", 479.331, 181.000],
    ["M9", 473.081, 169.000],
    ["M9", 473.081, 175.000],
    ["M9", 473.081, 181.000],
    ["M9", 529.331, 169.000],
    ["M9", 529.331, 175.000],
    ["M9", 529.331, 181.000],
    ["M9", 523.081, 169.000],
    ["M9", 523.081, 175.000],
    ["M9", 523.081, 181.000],
    ["M9", 579.331, 169.000],
    ["M9", 579.331, 175.000],
    ["M9", 579.331, 181.000],
    ["M9", 573.081, 169.000],
    ["M9", 573.081, 175.000],
    ["M9", 573.081, 181.000],
]
sources.VSS = [
    ["M9", 57.456, 19.000],
    ["M9", 57.456, 25.000],
    ["M9", 57.456, 31.000],
    ["M9", 51.206, 19.000],
    ["M9", 51.206, 25.000],
    ["M9", 51.206, 31.000],
    ["M9", 44.956, 19.000],
    ["M9", 44.956, 25.000],
    ["M9", 44.956, 31.000],
    ["M9", 107.456, 19.000],
    ["M9", 107.456, 25.000],
    ["M9", 107.456, 31.000],
    ["M9", 101.206, 19.000],
    ["M9", 101.206, 25.000],
    ["M9", 101.206, 31.000],
    ["M9", 94.956, 19.000],
    ["M9", 94.956, 25.000],
    ["M9", 94.956, 31.000],
    ["M9", 157.456, 19.000],
    ["M9", 157.456, 25.000],
    ["M9", 157.456, 31.000],
    ["M9", 151.206, 19.000],
    ["M9", 151.206, 25.000],
    ["M9", 151.206, 31.000],
    ["M9", 144.956, 19.000],
    ["M9", 144.956, 25.000],
    ["M9", 144.956, 31.000],
    ["M9", 207.456, 19.000],
    ["M9", 207.456, 25.000],
    ["M9", 207.456, 31.000],
    ["M9", 201.206, 19.000],
    ["M9", 201.206, 25.000],
    ["M9", 201.206, 31.000],
    ["M9", 194.956, 19.000],
    ["M9", 194.956, 25.000],
    ["M9", 194.956, 31.000],
    ["M9", 257.456, 19.000],
    ["M9", 257.456, 25.000],
    ["M9", 257.456, 31.000],
    ["M9", 251.206, 19.000],
    ["M9", 251.206, 25.000],
    ["M9", 251.206, 31.000],
    ["M9", 244.956, 19.000],
    ["M9", 244.956, 25.000],
    ["M9", 244.956, 31.000],
    ["M9", 307.456, 19.000],
    ["M9", 307.456, 25.000],
    ["M9", 307.456, 31.000],
    ["M9", 301.206, 19.000],
    ["M9", 301.206, 25.000],
    ["M9", 301.206, 31.000],
    ["M9", 294.956, 19.000],
    ["M9", 294.956, 25.000],
    ["M9", 294.956, 31.000],
    ["M9", 357.456, 19.000],
    ["M9", 357.456, 25.000],
    ["M9", 357.456, 31.000],
    ["M9", 351.206, 19.000],
    ["M9", 351.206, 25.000],
    ["M9", 351.206, 31.000],
    ["M9", 344.956, 19.000],
    ["M9", 344.956, 25.000],
    ["M9", 344.956, 31.000],
    ["M9", 407.456, 19.000],
    ["M9", 407.456, 25.000],
    ["M9", 407.456, 31.000],
    ["M9", 401.206, 19.000],
    ["M9", 401.206, 25.000],
    ["M9", 401.206, 31.000],
    ["M9", 394.956, 19.000],
    ["M9", 394.956, 25.000],
    ["M9", 394.956, 31.000],
    ["M9", 457.456, 19.000],
    ["M9", 457.456, 25.000],
    ["M9", 457.456, 31.000],
    ["M9", 451.206, 19.000],
    ["M9", 451.206, 25.000],
    ["M9", 451.206, 31.000],
    ["M9", 444.956, 19.000],
    ["M9", 444.956, 25.000],
    ["M9", 444.956, 31.000],
    ["M9", 507.456, 19.000],
    ["M9", 507.456, 25.000],
    ["M9", 507.456, 31.000],
    ["M9", 501.206, 19.000],
    ["M9", 501.206, 25.000],
    ["M9", 501.206, 31.000],
    ["M9", 494.956, 19.000],
    ["M9", 494.956, 25.000],
    ["M9", 494.956, 31.000],
    ["M9", 557.456, 19.000],
    ["M9", 557.456, 25.000],
    ["M9", 557.456, 31.000],
    ["M9", 551.206, 19.000],
    ["M9", 551.206, 25.000],
    ["M9", 551.206, 31.000],
    ["M9", 544.956, 19.000],
    ["M9", 544.956, 25.000],
    ["M9", 544.956, 31.000],
    ["M9", 57.456, 69.000],
    ["M9", 57.456, 75.000],
    ["M9", 57.456, 81.000],
    ["M9", 51.206, 69.000],
    ["M9", 51.206, 75.000],
    ["M9", 51.206, 81.000],
    ["M9", 44.956, 69.000],
    ["M9", 44.956, 75.000],
    ["M9", 44.956, 81.000],
    ["M9", 107.456, 69.000],
    ["M9", 107.456, 75.000],
    ["M9", 107.456, 81.000],
    ["M9", 101.206, 69.000],
    ["M9", 101.206, 75.000],
    ["M9", 101.206, 81.000],
    ["M9", 94.956, 69.000],
    ["M9", 94.956, 75.000],
    ["M9", 94.956, 81.000],
    ["M9", 157.456, 69.000],
    ["M9", 157.456, 75.000],
    ["M9", 157.456, 81.000],
    ["M9", 151.206, 69.000],
    ["M9", 151.206, 75.000],
    ["M9", 151.206, 81.000],
    ["M9", 144.956, 69.000],
    ["M9", 144.956, 75.000],
    ["M9", 144.956, 81.000],
    ["M9", 207.456, 69.000],
    ["M9", 207.456, 75.000],
    ["M9", 207.456, 81.000],
    ["M9", 201.206, 69.000],
    ["M9", 201.206, 75.000],
    ["M9", 201.206, 81.000],
    ["M9", 194.956, 69.000],
    ["M9", 194.956, 75.000],
    ["M9", 194.956, 81.000],
    ["M9", 257.456, 69.000],
    ["M9", 257.456, 75.000],
    ["M9", 257.456, 81.000],
    ["M9", 251.206, 69.000],
    ["M9", 251.206, 75.000],
    ["M9", 251.206, 81.000],
    ["M9", 244.956, 69.000],
    ["M9", 244.956, 75.000],
    ["M9", 244.956, 81.000],
    ["M9", 307.456, 69.000],
    ["M9", 307.456, 75.000],
    ["M9", 307.456, 81.000],
    ["M9", 301.206, 69.000],
    ["M9", 301.206, 75.000],
    ["M9", 301.206, 81.000],
    ["M9", 294.956, 69.000],
    ["M9", 294.956, 75.000],
    ["M9", 294.956, 81.000],
    ["M9", 357.456, 69.000],
    ["M9", 357.456, 75.000],
    ["M9", 357.456, 81.000],
    ["M9", 351.206, 69.000],
    ["M9", 351.206, 75.000],
    ["M9", 351.206, 81.000],
    ["M9", 344.956, 69.000],
    ["M9", 344.956, 75.000],
    ["M9", 344.956, 81.000],
    ["M9", 407.456, 69.000],
    ["M9", 407.456, 75.000],
    ["M9", 407.456, 81.000],
    ["M9", 401.206, 69.000],
    ["M9", 401.206, 75.000],
    ["M9", 401.206, 81.000],
    ["M9", 394.956, 69.000],
    ["M9", 394.956, 75.000],
    ["M9", 394.956, 81.000],
    ["M9", 457.456, 69.000],
    ["M9", 457.456, 75.000],
    ["M9", 457.456, 81.000],
    ["M9", 451.206, 69.000],
    ["M9", 451.206, 75.000],
    ["M9", 451.206, 81.000],
    ["M9", 444.956, 69.000],
    ["M9", 444.956, 75.000],
    ["M9", 444.956, 81.000],
    ["M9", 507.456, 69.000],
    ["M9", 507.456, 75.000],
    ["M9", 507.456, 81.000],
    ["M9", 501.206, 69.000],
    ["M9", 501.206, 75.000],
    ["M9", 501.206, 81.000],
    ["M9", 494.956, 69.000],
    ["M9", 494.956, 75.000],
    ["M9", 494.956, 81.000],
    ["M9", 557.456, 69.000],
    ["M9", 557.456, 75.000],
    ["M9", 557.456, 81.000],
    ["M9", 551.206, 69.000],
    ["M9", 551.206, 75.000],
    ["M9", 551.206, 81.000],
    ["M9", 544.956, 69.000],
    ["M9", 544.956, 75.000],
    ["M9", 544.956, 81.000],
    ["M9", 57.456, 119.000],
    ["M9", 57.456, 125.000],
    ["M9", 57.456, 131.000],
    ["M9", 51.206, 119.000],
    ["M9", 51.206, 125.000],
    ["M9", 51.206, 131.000],
    ["M9", 44.956, 119.000],
    ["M9", 44.956, 125.000],
    ["M9", 44.956, 131.000],
    ["M9", 107.456, 119.000],
    ["M9", 107.456, 125.000],
    ["M9", 107.456, 131.000],
    ["M9", 101.206, 119.000],
    ["M9", 101.206, 125.000],
    ["M9", 101.206, 131.000],
    ["M9", 94.956, 119.000],
    ["M9", 94.956, 125.000],
    ["M9", 94.956, 131.000],
    ["M9", 157.456, 119.000],
    ["M9", 157.456, 125.000],
    ["M9", 157.456, 131.000],
    ["M9", 151.206, 119.000],
    ["M9", 151.206, 125.000],
    ["M9", 151.206, 131.000],
    ["M9", 144.956, 119.000],
    ["M9", 144.956, 125.000],
    ["M9", 144.956, 131.000],
    ["M9", 207.456, 119.000],
    ["M9", 207.456, 125.000],
    ["M9", 207.456, 131.000],
    ["M9", 201.206, 119.000],
    ["M9", 201.206, 125.000],
    ["M9", 201.206, 131.000],
    ["M9", 194.956, 119.000],
    ["M9", 194.956, 125.000],
    ["M9", 194.956, 131.000],
    ["M9", 257.456, 119.000],
    ["M9", 257.456, 125.000],
    ["M9", 257.456, 131.000],
    ["M9", 251.206, 119.000],
    ["M9", 251.206, 125.000],
    ["M9", 251.206, 131.000],
    ["M9", 244.956, 119.000],
    ["M9", 244.956, 125.000],
    ["M9", 244.956, 131.000],
    ["M9", 307.456, 119.000],
    ["M9", 307.456, 125.000],
    ["M9", 307.456, 131.000],
    ["M9", 301.206, 119.000],
    ["M9", 301.206, 125.000],
    ["M9", 301.206, 131.000],
    ["M9", 294.956, 119.000],
    ["M9", 294.956, 125.000],
    ["M9", 294.956, 131.000],
    ["M9", 357.456, 119.000],
    ["M9", 357.456, 125.000],
    ["M9", 357.456, 131.000],
    ["M9", 351.206, 119.000],
    ["M9", 351.206, 125.000],
    ["M9", 351.206, 131.000],
    ["M9", 344.956, 119.000],
    ["M9", 344.956, 125.000],
    ["M9", 344.956, 131.000],
    ["M9", 407.456, 119.000],
    ["M9", 407.456, 125.000],
    ["M9", 407.456, 131.000],
    ["M9", 401.206, 119.000],
    ["M9", 401.206, 125.000],
    ["M9", 401.206, 131.000],
    ["M9", 394.956, 119.000],
    ["M9", 394.956, 125.000],
    ["M9", 394.956, 131.000],
    ["M9", 457.456, 119.000],
    ["M9", 457.456, 125.000],
    ["M9", 457.456, 131.000],
    ["M9", 451.206, 119.000],
    ["M9", 451.206, 125.000],
    ["M9", 451.206, 131.000],
    ["M9", 444.956, 119.000],
    ["M9", 444.956, 125.000],
    ["M9", 444.956, 131.000],
    ["M9", 507.456, 119.000],
    ["M9", 507.456, 125.000],
    ["M9", 507.456, 131.000],
    ["M9", 501.206, 119.000],
    ["M9", 501.206, 125.000],
    ["M9", 501.206, 131.000],
    ["M9", 494.956, 119.000],
    ["M9", 494.956, 125.000],
    ["M9", 494.956, 131.000],
    ["M9", 557.456, 119.000],
    ["M9", 557.456, 125.000],
    ["M9", 557.456, 131.000],
    ["M9", 551.206, 119.000],
    ["M9", 551.206, 125.000],
    ["M9", 551.206, 131.000],
    ["M9", 544.956, 119.000],
    ["M9", 544.956, 125.000],
    ["M9", 544.956, 131.000],
    ["M9", 57.456, 169.000],
    ["M9", 57.456, 175.000],
    ["M9", 57.456, 181.000],
    ["M9", 51.206, 169.000],
    ["M9", 51.206, 175.000],
    ["M9", 51.206, 181.000],
    ["M9", 44.956, 169.000],
    ["M9", 44.956, 175.000],
    ["M9", 44.956, 181.000],
    ["M9", 107.456, 169.000],
    ["M9", 107.456, 175.000],
    ["M9", 107.456, 181.000],
    ["M9", 101.206, 169.000],
    ["M9", 101.206, 175.000],
    ["M9", 101.206, 181.000],
    ["M9", 94.956, 169.000],
    ["M9", 94.956, 175.000],
    ["M9", 94.956, 181.000],
    ["M9", 157.456, 169.000],
    ["M9", 157.456, 175.000],
    ["M9", 157.456, 181.000],
    ["M9", 151.206, 169.000],
    ["M9", 151.206, 175.000],
    ["M9", 151.206, 181.000],
    ["M9", 144.956, 169.000],
    ["M9", 144.956, 175.000],
    ["M9", 144.956, 181.000],
    ["M9", 207.456, 169.000],
    ["M9", 207.456, 175.000],
    ["M9", 207.456, 181.000],
    ["M9", 201.206, 169.000],
    ["M9", 201.206, 175.000],
    ["M9", 201.206, 181.000],
    ["M9", 194.956, 169.000],
    ["M9", 194.956, 175.000],
    ["M9", 194.956, 181.000],
    ["M9", 257.456, 169.000],
    ["M9", 257.456, 175.000],
    ["M9", 257.456, 181.000],
    ["M9", 251.206, 169.000],
    ["M9", 251.206, 175.000],
    ["M9", 251.206, 181.000],
    ["M9", 244.956, 169.000],
    ["M9", 244.956, 175.000],
    ["M9", 244.956, 181.000],
    ["M9", 307.456, 169.000],
    ["M9", 307.456, 175.000],
    ["M9", 307.456, 181.000],
    ["M9", 301.206, 169.000],
    ["M9", 301.206, 175.000],
    ["M9", 301.206, 181.000],
    ["M9", 294.956, 169.000],
    ["M9", 294.956, 175.000],
    ["M9", 294.956, 181.000],
    ["M9", 357.456, 169.000],
    ["M9", 357.456, 175.000],
    ["M9", 357.456, 181.000],
    ["M9", 351.206, 169.000],
    ["M9", 351.206, 175.000],
    ["M9", 351.206, 181.000],
    ["M9", 344.956, 169.000],
    ["M9", 344.956, 175.000],
    ["M9", 344.956, 181.000],
    ["M9", 407.456, 169.000],
    ["M9", 407.456, 175.000],
    ["M9", 407.456, 181.000],
    ["M9", 401.206, 169.000],
    ["M9", 401.206, 175.000],
    ["M9", 401.206, 181.000],
    ["M9", 394.956, 169.000],
    ["M9", 394.956, 175.000],
    ["M9", 394.956, 181.000],
    ["M9", 457.456, 169.000],
    ["M9", 457.456, 175.000],
    ["M9", 457.456, 181.000],
    ["M9", 451.206, 169.000],
    ["M9", 451.206, 175.000],
    ["M9", 451.206, 181.000],
    ["M9", 444.956, 169.000],
    ["M9", 444.956, 175.000],
    ["M9", 444.956, 181.000],
    ["M9", 507.456, 169.000],
    ["M9", 507.456, 175.000],
    ["M9", 507.456, 181.000],
    ["M9", 501.206, 169.000],
    ["M9", 501.206, 175.000],
    ["M9", 501.206, 181.000],
    ["M9", 494.956, 169.000],
    ["M9", 494.956, 175.000],
    ["M9", 494.956, 181.000],
    ["M9", 557.456, 169.000],
    ["M9", 557.456, 175.000],
    ["M9", 557.456, 181.000],
    ["M9", 551.206, 169.000],
    ["M9", 551.206, 175.000],
    ["M9", 551.206, 181.000],
    ["M9", 544.956, 169.000],
    ["M9", 544.956, 175.000],
    ["M9", 544.956, 181.000],
]

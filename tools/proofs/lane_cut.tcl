# Lane cut at its registers for the fill proof, run as yosys -c
# Every register but fill_slot and fill_low becomes an input (its value) and an
# output (its next value), and the macros and clock gates become their pins, so
# that two copies can share all state that the mutation does not reach.

set rtl $::env(CUT_RTL)
set sim $::env(CUT_SIM)

# Library cells as boxes, from the ports of our simulation models
yosys read_verilog -sv -lib $sim/ICGx1_ASAP7_75t_L.sv $sim/fakeram_256x64.sv $sim/fakeregfile_128x64.sv
yosys read_slang --top gce_lane --no-implicit-memories \
    $rtl/gce_pkg.sv $rtl/gce_bf16_round.sv $rtl/gce_bin_index.sv $rtl/gce_clock_gate.sv $rtl/gce_fp32_add.sv \
    $rtl/gce_lane.sv $rtl/gce_lane_histogram.sv $rtl/gce_lane_residual.sv $rtl/gce_sram_chunk.sv \
    $rtl/gce_sram_residual.sv
yosys hierarchy -check -top gce_lane
yosys proc
yosys flatten

# The lane's own assertions are rules on the top, not part of this proof.
# Out-of-range reads that the RTL leaves undefined read as 0 in both copies.
yosys delete {t:$check}
yosys setundef -zero
yosys opt_clean

# Cut
yosys expose -evert {t:ICGx1_ASAP7_75t_L} {t:fakeram_256x64} {t:fakeregfile_128x64}
yosys expose -evert-dff {t:$dff} {t:$dffe} %u w:fill_slot w:fill_low %u %ci1 %d
yosys expose w:fill_slot w:fill_low
yosys opt_clean

yosys rename gce_lane $::env(CUT_NAME)
yosys hierarchy -top $::env(CUT_NAME)
yosys select $::env(CUT_NAME)
yosys tee -o $::env(CUT_OUT).stat stat
yosys write_rtlil -selected $::env(CUT_OUT)

# Lane settings by stage

set design gce_lane
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lane"}]
set func_sdc constraints/gce_lane_func.sdc
set shift_sdc constraints/gce_lane_shift.sdc

# Floorplan
set utilization 0.53
set aspect_ratio 2.0
# Four empty rows along the south edge keep the grid's M5 straps clear of the M5 pins
set pin_band_rows 4
set pin_layer M5
set pin_length 0.4
set macro_halo 2.0
# Narrowest channel between macros that still leaves rows of 10 um beside the halos
set min_channel 14.0
set signal_layers M2-M6

# Ports in the spine's order, west to east, each bus from bit 0
set port_order {
    clk reset scan_en scan_in scan_out
    ingress_valid ingress_kind ingress_first ingress_data ingress_ready
    config_bin_base config_drain
    histogram_valid histogram_bins histogram_spare
    threshold_valid threshold_bin
    egress_valid egress_position egress_value egress_ready
    status_idle
}

# Scan
set scan_chains 4
set port_buffer_cell BUFx2_ASAP7_75t_L
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Most loads on one net of the scan_en buffer tree, whose leaves repair sizes for about 40
set scan_enable_fanout 64

# Taps
set tap_distance 25

# Power grid
set strap_pitch 5.4

# Placement
set place_density 0.60
# Rows above the pin band that hold the port registers alone
set port_band_height 2.16

# Spare cells
# One cluster of these at each point of a 4 x 2 grid over the logic below the macro row
set spare_cluster {
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L
    AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L BUFx4_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_L
}
set spare_columns 4
set spare_rows 2

# Clock tree, times in ps
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 50

# Repair, in ps
set setup_margin 10
# Routing and extraction took 5 ps of hold at FF, and flat timing at the top reads up to 6 ps worse,
# so repair aims well above the 0 that sign-off needs
set hold_margin 16

# Routing
set bottom_routing_layer M2
set top_routing_layer M6

# Fill
# Plain fillers of every Vt flavour, because decaps placed after routing can break M1 spacing to the wires
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Top settings by stage

set design gce_top
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/top"}]
set func_sdc constraints/gce_top_func.sdc
set shift_sdc constraints/gce_top_shift.sdc

# Lane views, from the lane's floorplan (LEF) and placed netlist (Liberty)
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/lane/views"}]
set lane_master gce_lane
set lane_lef $lane_views/gce_lane.lef
proc lane_lib {corner} {
    global lane_views
    return $lane_views/gce_lane_$corner.lib
}

# Floorplan
# Two rows of four lanes either side of the spine, listed west to east. Column c
# holds lane c above the spine and lane c + 4 below it, as the spine's relays
# are built. The upper row is drawn as is and the lower row mirrored about x,
# so every pin edge faces the spine.
set upper_row {u_lane0 u_lane1 u_lane2 u_lane3}
set lower_row {u_lane4 u_lane5 u_lane6 u_lane7}
set channel_limit 12.0
# The spine carries some 650 signals past its centre (four lanes' ingress,
# histogram and egress buses). At half the M4 and M6 tracks that takes 36 um,
# and 57 um leaves the rest for the top's cells and the clock tree.
set spine_height 57.0
# The margin gives the edge pins room for their first via, and keeps the lane
# abstract, whose obstructions reach a little past its outline, inside the die.
set edge_margin 3.0
# Lane corners sit on a 1.728 um grid in x, the least common multiple of the
# site and of the M3, M5 and M7 pitches, so each lane's own tracks line up with
# the top's and its pins are reached straight on.
set lane_grid_x 1.728
set signal_layers M2-M7

# Pins
# South edge, west to east: ingress, clk, egress, each bus from bit 0.
# The handshakes sit next to clk, and the pins stand six M7 tracks apart, so the
# ingress registers and the packer gather near the middle of the spine. The
# stream wires cross the lower lanes on M7, so no pin sits under an M7 strap.
set ingress_pins {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
set egress_pins {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tkeep m_axis_tdata}
set south_layer M7
set stream_pin_pitch 0.384
# West edge, north to south, within the spine
set west_pins {
    clk_ctl s_axil_aresetn
    s_axil_awaddr s_axil_awvalid s_axil_awready
    s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
    s_axil_bresp s_axil_bvalid s_axil_bready
    s_axil_araddr s_axil_arvalid s_axil_arready
    s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
    rst_n scan_en scan_in scan_out
}
set west_layer M6
set pin_length 0.4

# Scan
# Chains 0 to 3 run through the lanes as the RTL connects them. The top's own
# flops form chains 4 to 6 (clk) and chain 7 (clk_ctl).
set core_chains {4 5 6}
set control_chains {7}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# Taps
set tap_distance 25
set lane_halo 1.08

# Power grid
# M7 straps cross the lanes' M6 supply pins, and the M8 and M9 mesh above them
# stands for the NIC's grid. M9 is about 0.4 ohm a square, so a feed spreads
# little along it. Both mesh layers carry a strap of each net every 6.25 um at
# the layers' widest 2 um, which puts a third of each layer under each rail,
# and feed points on a 50 um grid land on every eighth strap of their net. The spine's M5 straps
# stand twice as close as the lane's, because a first estimate of the static
# drop put most of it in the spine's rails.
set m5_pitch 2.7
set m6_pitch 5.4
# M7 strap pairs, placed from the core's west edge
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 5.44
set m7_offset 2.0
set mesh_width 2.0
set mesh_pitch 6.25
set m8_offset 3.0
set m9_offset 4.0

# Placement
# The spine is about a third full, and at a target density of 0.6 the stream
# registers and their hold buffers packed the spine's south edge over the
# central channel past what the router could fill, so the cells are spread more.
set place_density 0.45

# Clock tree, times in ps
# The lanes' clock pins sit at the west end of their pin edges, so the taps
# stand at those x positions in the middle of the spine, and the root at the
# centre of the four taps.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_pad_buffer BUFx2_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50

# Repair, in ps
# Hold repair adds some 3,400 buffers at the top, about 1,300 of them on the
# lanes' outputs, so it aims only a little above what sign-off needs.
set setup_margin 10
set hold_margin 6
# Flat timing counts the port budgets from the mean clock arrival over every register, the lanes'
# included, which stands up to 55 ps ahead of the top's own mean at FF. Hold repair therefore
# takes the minimum delay of the clk data inputs this much lower than sign-off does.
set port_hold_margin 30
set port_hold_inputs {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready scan_in[*]}

# Routing
# Clock wires keep to M4 and above, near the M5 that the tree is priced as.
set bottom_routing_layer M2
set top_routing_layer M7
set clock_layers M4-M7

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Drop estimate
# Each lane draws what its own workload run gave (40.6 mW, most of it in its
# macros). The top's cells switch at the activity below, to be replaced by the
# workload's once the top's power run exists.
set lane_power 0.0406
set ir_activity 0.2

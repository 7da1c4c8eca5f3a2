# gce_top, functional mode

set_units -time ps -capacitance fF
source [file join [file dirname [file normalize [info script]]] grades.tcl]

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
# clk_ctl is clk divided by two in the NIC's clock generator, so it enters as a
# primary clock with its rising edges on clk's. Crossings stay timed paths.
create_clock -name clk_ctl -period $control_period [get_ports clk_ctl]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $typical_only]} {
    # The SRAM models exist at one corner only, so they carry twice the derate.
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Mode
# Functional mode holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival clk_ctl]

# Ingress stream
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 380 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Egress stream
set egress_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 425 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 425 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# AXI4-Lite and its reset
set control_in [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control -max 850 $control_in
set_input_delay {*}$control -min 0 $control_in
set_output_delay {*}$control -max 850 $control_out
set_output_delay {*}$control -min 0 $control_out

# Scan ports
# The chains carry no functional data, so their ports get the lane's own share of the period, 40%.
set scan_port_delay [expr {0.40 * $core_period}]
set_input_delay {*}$core -max $scan_port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Core reset
# rst_n may assert at any time and feeds only its synchronizer. Its zero input
# delay only gives the port a clock, and the bound below is what times it.
set_input_delay {*}$core 0 [get_ports rst_n]
# The pin to the synchronizer takes at most one core period, whatever the clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes care of the release, so there is no hold check.
set_false_path -hold -from [get_ports rst_n]

# gce_lane in functional mode, in ps and fF as the ASAP7 libraries count

# Core clock of the speed grade
source [file join [file dirname [file normalize [info script]]] grades.tcl]
set clock_period $core_period
# Every lane port is registered inside the lane, which keeps 40% of the period for its side of a port path
set port_share_outside 0.60
# The top's relay register sits beside the lane, so zero is the shortest outside delay
set port_delay_min 0
# The top's limits drive every port from this buffer and load it with 10 fF
set port_driver BUFx2_ASAP7_75t_R
set port_load 10

set port_delay_max [expr {$port_share_outside * $clock_period}]

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds the scan enable low, and every flop captures its data input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_delay_max $data_inputs
set_input_delay {*}$outside -min $port_delay_min $data_inputs
set_output_delay {*}$outside -max $port_delay_max [all_outputs]
set_output_delay {*}$outside -min $port_delay_min [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM views are typical only, so their arcs get 10% either way
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

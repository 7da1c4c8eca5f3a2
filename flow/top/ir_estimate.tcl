# Static drop of the final top at TT from its feed points, with each lane at the power of its own workload run

source flow/top/settings.tcl
set stage_input $build_dir/final.odb
set corners tt
source flow/top/open_corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The platform gives M8 and M9 no resistance, so they get the extraction rules' values here
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_power_activity -global -activity $ir_activity
foreach name [concat $upper_row $lower_row] {
    set_pdnsim_inst_power -inst $name -power $lane_power
}
report_power

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner tt -vsrc $build_dir/feeds_$net.csv \
        -voltage_file $build_dir/ir_$net.csv
}

# Global route, then repair on the routed estimates

source flow/top/settings.tcl
set stage_input $build_dir/8_clock_tree.odb
source flow/top/open_corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
# Scan enable free, as in the clock tree stage, so hold repair keeps covering the chains
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] [get_ports $port_hold_inputs]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
foreach net [get_nets -quiet {scan_en_tree_0_*}] {
    set_dont_touch $net
}

# Route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $build_dir/9_global_route_congestion.rpt
report_wire_length -summary -global_route

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair, with the routes of the touched nets updated at the end
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/9_global_route_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format end
}
report_tns

write_guides $build_dir/9_global_route.guide
write_db $build_dir/9_global_route.odb
write_def $build_dir/9_global_route.def

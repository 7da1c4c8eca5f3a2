# Detailed route on the global route's guides

source flow/top/settings.tcl
set stage_input $build_dir/9_global_route.odb
source flow/top/open_corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set drc_report $build_dir/10_detail_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1
report_wire_length -summary -detailed_route

# Any marker left stops the flow here, and so does a missing report
set report [open $drc_report]
set markers [regexp -all -nocase -line {^\s*violation type} [read $report]]
close $report
puts "detail route: $markers markers"
if {$markers} {
    error "detail route: $markers markers left, see $drc_report"
}

write_db $build_dir/10_detail_route.odb
write_def $build_dir/10_detail_route.def

# The spliced DEF as the final database and netlist, with the router's own checks on it

source flow/lane/settings.tcl
source flow/common/open.tcl
read_def $build_dir/final.def

write_db $build_dir/final.odb
write_verilog -remove_cells $filler_cells $build_dir/final.v

# Placement as the late change left it, wiring without opens, and no rule broken by the splice
check_placement -verbose
set faults [check_wiring]
puts "metal final: $faults wiring faults"
if {$faults} {
    error "metal final: $faults wiring faults"
}
set drc_report $build_dir/3_final_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
set report [open $drc_report]
set markers [regexp -all -nocase -line {^\s*violation type} [read $report]]
close $report
puts "metal final: $markers markers"
if {$markers} {
    error "metal final: $markers markers, see $drc_report"
}

# Port buffers, repair, legal placement and the placed timing

source flow/top/settings.tcl
set stage_input $build_dir/6_scan_stitch.odb
source flow/common/open.tcl
read_liberty [lane_lib $corner]
read_sdc $func_sdc
# scan_en is left free in the flow, so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

# Port buffers
# The south pins lie beyond the lower lanes, so their buffers are legalized into
# the spine before repair sizes them.
buffer_ports
detailed_placement

# Repair
# The leaf nets of the scan_en tree are already built, so repair leaves them
# alone. The nets above them span the spine and are left to repair, which
# buffers them against slew.
foreach net [get_nets -quiet {scan_en_tree_0_*}] {
    set_dont_touch $net
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Placed timing at the slow corner, clocks still ideal
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build_dir/7_detail_place_setup.rpt
report_design_area

write_db $build_dir/7_detail_place.odb
write_def $build_dir/7_detail_place.def
write_verilog $build_dir/7_detail_place.v

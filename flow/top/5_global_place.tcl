# Global placement of the top's cells around the fixed lanes

source flow/top/settings.tcl
set stage_input $build_dir/4_power_grid.odb
source flow/common/open.tcl
read_liberty [lane_lib $corner]
read_sdc $func_sdc
# scan_en is left free in the flow, so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

# No regions: the pins and the lanes' pin edges already pull each block to its
# place in the spine, and a fence at the centre made the merge slower.
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build_dir/5_global_place.odb
write_def $build_dir/5_global_place.def

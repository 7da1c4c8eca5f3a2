# Fillers in every row, then the final database, DEF and netlist

source flow/top/settings.tcl
set stage_input $build_dir/10_detail_route.odb
source flow/common/open.tcl
read_liberty [lane_lib $corner]

filler_placement $filler_cells
global_connect
check_placement -verbose

# The DEF goes out before any extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

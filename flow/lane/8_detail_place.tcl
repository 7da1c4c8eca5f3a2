# Detailed placement

source flow/lane/settings.tcl
set stage_input $build_dir/7_spare_cells.odb
source flow/common/open.tcl
read_sdc $func_sdc

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/8_detail_place.odb
write_def $build_dir/8_detail_place.def
write_verilog $build_dir/8_detail_place.v

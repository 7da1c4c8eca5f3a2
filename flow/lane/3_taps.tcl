# Well taps and row end caps

source flow/lane/settings.tcl
set stage_input $build_dir/2_scan_swap.odb
source flow/common/open.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/3_taps.odb
write_def $build_dir/3_taps.def

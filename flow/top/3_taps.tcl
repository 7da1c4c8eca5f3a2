# Well taps and row end caps

source flow/top/settings.tcl
set stage_input $build_dir/2_scan_swap.odb
source flow/common/open.tcl

# The x halo is wider than a channel, so no rows are left between two lanes
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $channel_limit -halo_width_y $lane_halo

write_db $build_dir/3_taps.odb
write_def $build_dir/3_taps.def

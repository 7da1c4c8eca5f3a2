# Hand-off views of the final top: LEF abstract and the SDC of each mode, or Liberty and SPEF at one corner

source flow/top/settings.tcl
set view $::env(VIEW)
set stage_input $build_dir/final.odb
set view_dir $build_dir/views
file mkdir $view_dir
set ::clock_tree_built 1

if {$view eq "lef"} {
    source flow/common/open.tcl
    read_liberty [lane_lib $corner]
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $view_dir/$design.sdc

    # The first mode named replaces the default one and starts empty, so the shift
    # constraints are measured on the same clock tree without any functional ones left
    set_mode shift
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $view_dir/${design}_shift.sdc
} else {
    # One corner a session, because with several loaded every view gets the slow clock-to-output
    set corner $::env(CORNER)
    set corners [list $corner]
    source flow/top/open_corners.tcl

    # The driving cell would enter every arc of the model, so the view is timed without it
    set sdc_file [open $func_sdc]
    set sdc_text [read $sdc_file]
    close $sdc_file
    set undriven_sdc $build_dir/${design}_func_undriven_$corner.sdc
    set undriven [open $undriven_sdc w]
    puts $undriven [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
    close $undriven
    read_sdc $undriven_sdc
    set_propagated_clock [all_clocks]

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/${design}_$corner.spef
    read_spef $view_dir/${design}_$corner.spef
    report_worst_slack -max
    report_worst_slack -min

    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
}

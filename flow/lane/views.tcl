# Hand-off views of the final lane: LEF abstract and the SDC of each mode, or Liberty and SPEF at one corner

source flow/lane/settings.tcl
set view $::env(VIEW)
set stage_input $build_dir/final.odb
set view_dir $build_dir/views
file mkdir $view_dir
set ::clock_tree_built 1

if {$view eq "lef"} {
    source flow/common/open.tcl
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    # Functional constraints at each speed grade, the 1.06 GHz one under the plain name. The
    # first mode named replaces the default one and starts empty, and each later one starts
    # empty too, so every file is measured on the same clock tree without the others' constraints.
    foreach {grade suffix} {standard "" fast _fast} {
        set ::GCE_GRADE $grade
        set_mode func_$grade
        read_sdc $func_sdc
        set_propagated_clock [all_clocks]
        write_sdc -map_hpins $view_dir/$design$suffix.sdc
    }
    unset ::GCE_GRADE

    set_mode shift
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $view_dir/${design}_shift.sdc
} else {
    # One corner a session, because with several loaded every view gets the slow clock-to-output
    set corner $::env(CORNER)
    set corners [list $corner]
    source flow/lane/open_corners.tcl

    # The driving cell would enter every arc of the model, so the view is timed without it.
    # The SDC is read as it stands, with set_driving_cell made a no-op for the read.
    rename set_driving_cell set_driving_cell_of_sdc
    proc set_driving_cell {args} {}
    read_sdc $func_sdc
    rename set_driving_cell {}
    rename set_driving_cell_of_sdc set_driving_cell
    set_propagated_clock [all_clocks]

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/${design}_$corner.spef
    read_spef $view_dir/${design}_$corner.spef
    report_worst_slack -max
    report_worst_slack -min

    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
}

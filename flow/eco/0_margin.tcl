# Setup slack in hand on the late change's endpoints in the frozen lane
# The change puts a gate in series on each of these D pins and may not touch the frozen cells,
# so this slack is what the change can spend. Read at SS with the frozen lane's own SPEF.

source flow/lane/settings.tcl
set stage_input $::env(ECO_START)
set corners {ss}
source flow/lane/open_corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set cells [get_cells {count_bin* write_data* egress_valid* u_histogram.histogram_spare*}]
if {[llength $cells] != 81} {
    error "eco margin: [llength $cells] endpoints found, 81 expected"
}

set report [open $build_dir/0_margin.txt w]
set slacks {}
foreach cell $cells {
    set pin [get_pins -of_objects $cell -filter "name==D"]
    lappend slacks [list [get_full_name $pin] [get_property $pin slack_max]]
}
set slacks [lsort -real -index 1 $slacks]
puts $report [format "endpoints 81, worst setup slack %.1f ps at %s" [lindex $slacks 0 1] [lindex $slacks 0 0]]
foreach entry [lrange $slacks 0 9] {
    puts $report [format "%8.1f %s" [lindex $entry 1] [lindex $entry 0]]
}
close $report
puts [format "eco margin: worst setup slack %.1f ps at %s" [lindex $slacks 0 1] [lindex $slacks 0 0]]

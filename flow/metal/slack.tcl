# Slack at the endpoints that the metal-only change loads or changes, one corner and grade a session
#   count_bin   the first-pass bin registers, which the tapped bin-index nets end at
#   flag        the two non-finite flag registers, whose data input the change moves
#   chunk_wdata the chunk buffer's write data of sum bits 15 to 30 of both elements, the tapped nets
#   all         every endpoint of the lane
# then the registers' clock arrival, and the slack at every sink of the changed nets.
# Read with one corner loaded and that corner's SPEF, as sign-off reads a lane.

source flow/lane/settings.tcl
set stage_input $::env(SLACK_DB)
set corner $::env(CORNER)
set corners [list $corner]
source flow/lane/open_corners.tcl
set ::GCE_GRADE $::env(SLACK_GRADE)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

set groups [dict create \
    count_bin [get_pins -of_objects [get_cells {count_bin*}] -filter "name==D"] \
    flag [get_pins -of_objects [get_cells {eco_nonfinite_0 eco_nonfinite_1}] -filter "name==D"] \
    chunk_wdata [concat {*}[lmap bit {15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30} {
        get_pins [list "u_chunk.u_macro/wdata_in\[$bit\]" "u_chunk.u_macro/wdata_in\[[expr {$bit + 32}]\]"]}]]]

set report [open $::env(SLACK_OUT) w]
puts $report "# grade $::GCE_GRADE, corner $corner, database $stage_input, parasitics $::env(SLACK_SPEF)"
puts $report "# group endpoints worst_setup_ps worst_setup_pin worst_hold_ps worst_hold_pin"
dict for {group pins} $groups {
    if {[llength $pins] == 0} {
        error "slack: no endpoint in group $group"
    }
    set setup {}
    set hold {}
    foreach pin $pins {
        lappend setup [list [get_property $pin slack_max] [get_full_name $pin]]
        lappend hold [list [get_property $pin slack_min] [get_full_name $pin]]
    }
    set setup [lindex [lsort -real -index 0 $setup] 0]
    set hold [lindex [lsort -real -index 0 $hold] 0]
    puts $report [format "%s %d %.1f %s %.1f %s" $group [llength $pins] {*}$setup {*}$hold]
}
puts $report [format "all - %.1f - %.1f -" [sta::worst_slack -max] [sta::worst_slack -min]]

# Clock arrival at the registers, mean and latest, which a change near the trunks would move
set arrivals [lmap pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] { get_property $pin arrival_max }]
puts $report [format "latency %d %.2f %.2f" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]

# Every sink of the changed nets that exists in this database, so that the old sinks of the
# tapped nets can be compared before and after
set nets [open $::env(SLACK_NETS)]
set block [ord::get_db_block]
foreach name [split [string trim [read $nets]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set pin [get_pins [list "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
        puts $report [format "sink %s %s %.1f %.1f" $name [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
close $nets
close $report

# The worst path into each flag register, for the record
report_checks -path_delay max -to [dict get $groups flag] -format full_clock_expanded -fields {cap slew fanout} -digits 1
report_checks -path_delay min -to [dict get $groups flag] -digits 1

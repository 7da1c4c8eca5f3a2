# Timing of the placed lane at one corner and mode, with ideal clocks

source flow/lane/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set stage_input $build_dir/8_detail_place.odb
source flow/common/open.tcl
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
estimate_parasitics -placement

set report $build_dir/reports/${mode}_$corner
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
check_setup -verbose > $report.check_setup.rpt

set summary [open $report.summary w]
puts $summary "mode $mode corner $corner"
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
puts [exec cat $report.summary]

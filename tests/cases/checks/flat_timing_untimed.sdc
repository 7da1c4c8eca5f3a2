# The lane's functional constraints with the threshold ports left without an input delay

set sdc_file [open constraints/gce_lane_func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set kept {set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]}
set cut {set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en threshold_valid threshold_bin[*]}]]}
if {[string first $kept $sdc_text] < 0} {
    error "flat_timing_untimed.sdc: constraints/gce_lane_func.sdc no longer sets data_inputs as expected"
}
eval [string map [list $kept $cut] $sdc_text]

# The lane's functional constraints with the clock period cut to 300 ps

set sdc_file [open constraints/gce_lane_func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regsub -line {^set clock_period 943$} $sdc_text {set clock_period 300} sdc_text]} {
    error "flat_timing_bad.sdc: constraints/gce_lane_func.sdc no longer sets clock_period 943"
}
eval $sdc_text

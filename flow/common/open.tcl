# Libraries, then the previous stage's database (none for the floorplan)

source flow/common/platform.tcl
if {![info exists corner]} {
    set corner ss
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

if {[info exists stage_input]} {
    read_db $stage_input
}

set_thread_count $::env(PNR_THREADS)
source $platform_dir/setRC.tcl

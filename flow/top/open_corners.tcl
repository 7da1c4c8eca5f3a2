# Libraries of the SS and FF corners, or of those in corners, with the lane views, then the previous stage's database

source flow/common/platform.tcl
dict set corner_tags tt TT
if {![info exists corners]} {
    set corners {ss ff}
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [lane_lib $corner]] {
        read_liberty -corner $corner $lib
    }
}

read_db $stage_input

set_thread_count $::env(PNR_THREADS)
source $platform_dir/setRC.tcl

# The placed lane with one residual macro moved over its neighbour and off the track grid,
# and one tap cell off its supply

source flow/lane/settings.tcl
set stage_input $build_dir/8_detail_place.odb
source flow/common/open.tcl

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set moved [lindex $macros 0]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 1] getLocation]
$moved setLocation [[$moved getBBox] xMin] [expr {[[$moved getBBox] yMin] + 7}]

foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
write_db $build_dir/checks/broken_layout.odb

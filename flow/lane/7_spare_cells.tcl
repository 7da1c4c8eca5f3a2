# Spare gates and flops for a later change

source flow/lane/settings.tcl
set stage_input $build_dir/6_scan_stitch.odb
source flow/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock [$block findNet clk]

# Cluster sites, spread over the core below the lowest macro
set macro_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
}
set core [$block getCoreArea]
set logic_height [expr {$macro_bottom - [$core yMin]}]
set core_width [$core dx]

set count 0
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $spare_columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * $logic_height / $spare_rows)}]
        set cluster spare_${column}_${row}

        # Each cluster ties its inputs to a low tie cell of its own
        set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] ${cluster}_tie]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set low [odb::dbNet_create $block ${cluster}_low]
        [$tie findITerm L] connect $low

        set index 0
        foreach cell $spare_cluster {
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master ${cluster}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                # Spare flops run on the lane clock, so a later change needs no new clock branch
                if {[$mterm getSigType] eq "CLOCK"} {
                    $term connect $clock
                } else {
                    $term connect $low
                }
            }
            # Spare flops stay touchable because the clock tree builder stops at a dont_touch flop
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            incr index
            incr count
        }
    }
}
puts "spare cells: $count"

global_connect

write_db $build_dir/7_spare_cells.odb
write_def $build_dir/7_spare_cells.def

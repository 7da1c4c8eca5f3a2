# Clock tree, then setup and hold repair at SS and FF against the built tree

source flow/lane/settings.tcl
set stage_input $build_dir/8_detail_place.odb
source flow/lane/open_corners.tcl
read_sdc $func_sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set clock_net [$block findNet clk]

# Clock wires are priced as the layer that carries the trunks, not as the platform's average
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well ahead of the
# registers that they exchange data with, so they are taken off here and put back on a leaf.
set macro_clock_pins {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $term
    }
}
foreach term $macro_clock_pins {
    $term disconnect
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins held back"

# Tree, with the skew and slew bounds in the options of the router's own tree builder
source $::env(PNR_HOOKS)
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]

# Macro leaf buffers
# Each macro gets a leaf buffer of its own beside its clock pins, fed from the net that feeds the
# nearest ungated register leaf, so the macro is clocked about when those registers are.
proc ungated {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                return 0
            }
            return [ungated [[$inst findITerm A] getNet]]
        }
    }
    return 0
}

set leaf_drivers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]] && [ungated $net]} {
            dict set leaf_drivers [[$term getInst] getName] [$term getInst]
        }
    }
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set macro_index 0
foreach macro [lsort -unique [lmap term $macro_clock_pins { $term getInst }]] {
    set pins [lmap term $macro_clock_pins { expr {[$term getInst] eq $macro ? $term : [continue]} }]
    set x 0
    set y 0
    foreach term $pins {
        lassign [$term getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set nearest ""
    set nearest_distance inf
    dict for {name driver} $leaf_drivers {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]

    # Just outside the halo, on the side where the pins are
    set master [$nearest getMaster]
    set box [$macro getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $halo - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach term $pins {
        $term connect $net
    }
    puts [format "clock tree: %s on %s from %s, %.1f um from the register leaf buffer %s" \
        [$macro getName] [$net getName] [$feed getName] [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
    incr macro_index
}
global_connect
detailed_placement

# Constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
# Shift mode is signed off for hold as well, so the scan enable is left free and repair sees the chains too
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format end
}
report_tns

write_db $build_dir/9_clock_tree.odb
write_def $build_dir/9_clock_tree.def

# The spliced DEF as the final database and netlist, with the router's own checks on it

source flow/lane/settings.tcl
source flow/common/open.tcl
read_def $build_dir/final.def

write_db $build_dir/final.odb
write_verilog -remove_cells $filler_cells $build_dir/final.v

# Placement as the late change left it, wiring without opens, and no rule broken by the splice
check_placement -verbose
set faults [check_wiring]
puts "metal final: $faults wiring faults"
if {$faults} {
    error "metal final: $faults wiring faults"
}
set drc_report $build_dir/3_final_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
set report [open $drc_report]
set markers [regexp -all -nocase -line {^\s*violation type} [read $report]]
close $report
puts "metal final: $markers markers"
if {$markers} {
    error "metal final: $markers markers, see $drc_report"
}

# The clock trunks' non-default spacing, which the router's check does not hold other nets to.
# Every metal shape of a changed net must keep it from every shape of such a trunk.
proc metal_rects {net} {
    set rects {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rects
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach box [[$shape getTechVia] getBoxes] {
                if {[[$box getTechLayer] getType] eq "ROUTING"} {
                    lappend rects [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } else {
            lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $rects
}

set block [ord::get_db_block]
set trunks {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        foreach rect [metal_rects $net] {
            lappend trunks [list [$net getName] [[$rule getLayerRule [lindex $rect 0]] getSpacing] {*}$rect]
        }
    }
}
set report [open $build_dir/1_logic_nets.txt]
set changed [split [string trim [read $report]] \n]
close $report
set close_spots 0
foreach name $changed {
    foreach rect [metal_rects [$block findNet $name]] {
        lassign $rect layer x1 y1 x2 y2
        foreach trunk $trunks {
            lassign $trunk trunk_name spacing trunk_layer u1 v1 u2 v2
            if {$trunk_layer ne $layer || $trunk_name eq $name} {
                continue
            }
            set dx [expr {max(0, max($x1, $u1) - min($x2, $u2))}]
            set dy [expr {max(0, max($y1, $v1) - min($y2, $v2))}]
            if {$dx < $spacing && $dy < $spacing && hypot($dx, $dy) < $spacing} {
                incr close_spots
                puts [format "metal final: %s on %s at (%d %d %d %d) is %.0f nm from %s, which asks for %d" $name \
                    [$layer getName] $x1 $y1 $x2 $y2 [expr {hypot($dx, $dy)}] $trunk_name $spacing]
            }
        }
    }
}
puts "metal final: [llength $trunks] trunk shapes, $close_spots changed-net shapes closer than the trunks' spacing"
if {$close_spots} {
    error "metal final: $close_spots changed-net shapes break the clock trunks' non-default spacing"
}

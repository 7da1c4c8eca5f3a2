# Late change: the new cells placed in free space, timing repaired on them, the touched nets routed again

source flow/lane/settings.tcl
set stage_input $build_dir/1_logic.odb
source flow/lane/open_corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
# The change is built from LVT cells, and repair keeps it so: it may neither swap the new
# cells to RVT or SLVT nor add buffers of those flavours.
set other_vts [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use $other_vts
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]

# Every cell of the frozen layout stays where it is
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
}

# Nets whose pins change lose their wires, so the router takes them again
proc touched_nets {} {
    global new_cells
    set nets {}
    foreach inst $new_cells {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

# Masters before repair, to find the cells that it resizes
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set new_cells {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend new_cells $inst
    } elseif {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend new_cells $inst
        incr resized
    }
}
puts "eco: $resized cells of the frozen layout resized"
set touched [touched_nets]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $new_cells] cells placed or moved, [llength $touched] nets to route"

# Every new cell with its master and place, for the record
set report [open $build_dir/2_route_instances.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
close $report
global_route -end_incremental

set drc_report $build_dir/2_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1

# Any marker left stops the flow here, and so does a missing report
set report [open $drc_report]
set markers [regexp -all -nocase -line {^\s*violation type} [read $report]]
close $report
puts "eco route: $markers markers"
if {$markers} {
    error "eco route: $markers markers left, see $drc_report"
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 0
    }
}
unset_dont_use $other_vts
filler_placement $filler_cells
global_connect
check_placement -verbose

estimate_parasitics -placement
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format end
}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# Slack on the extracted wires
# The change must meet setup and hold at both corners as it stands, so the stage fails on any
# negative slack (the outputs are then deleted, and nothing downstream takes them).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_checks -path_delay max -group_path_count 5 -format end
if {$setup_slack < 0 || $hold_slack < 0} {
    error [format "eco: negative slack after routing (setup %.1f ps, hold %.1f ps)" $setup_slack $hold_slack]
}

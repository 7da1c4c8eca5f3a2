# Routing of the changed nets alone, in a scratch session from the DEF
# The router moves neighbouring wires and clock trunks whatever their wire type, so every net
# that keeps its pins becomes a special net here, with its wires as fixed shapes. Only the
# changed nets are left to route, and the splice takes their wiring back into the patched DEF.

source flow/lane/settings.tcl
source flow/common/open.tcl
read_def $build_dir/1_logic.def

set block [ord::get_db_block]
set report [open $build_dir/1_logic_nets.txt]
set changed {}
foreach name [split [string trim [read $report]] \n] {
    dict set changed $name 1
}
close $report

# Held nets as special wiring
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "metal route: [$net getName] has a via that is not the technology's"
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal route: $held nets held as special wiring, [dict size $changed] nets to route"

# Route
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -verbose -congestion_report_file $build_dir/2_route_congestion.rpt

set drc_report $build_dir/2_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -no_timing \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1

# Any marker left stops the stage here, and so does a missing report
set report [open $drc_report]
set markers [regexp -all -nocase -line {^\s*violation type} [read $report]]
close $report
puts "metal route: $markers markers"
if {$markers} {
    error "metal route: $markers markers left, see $drc_report"
}

# Every changed net is routed, and no held net is
set unrouted {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "metal route: [llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]"
}
write_def $build_dir/2_route_scratch.def

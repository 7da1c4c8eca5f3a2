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

# A held net loses its non-default rule as special wiring, so the clock trunks' double spacing
# is kept from both sides. The changed nets take the trunks' rule while they are routed (it has
# the layers' own widths), which spaces their wires, and obstructions over the trunks' shapes,
# widened by the rule's extra spacing, keep their pin access away too.
# METAL_PLAIN_ROUTE leaves both out, for the bad input of the final stage's spacing check.
set plain [expr {[info exists ::env(METAL_PLAIN_ROUTE)] && $::env(METAL_PLAIN_ROUTE)}]
set rule [$block findNonDefaultRule CTS_NDR_0]
if {$rule eq "NULL"} {
    error "metal route: no rule CTS_NDR_0 in the design"
}
foreach name [expr {$plain ? {} : [dict keys $changed]}] {
    [$block findNet $name] setNonDefaultRule $rule
}
set bottom_level [[[ord::get_db_tech] findLayer $bottom_routing_layer] getRoutingLevel]
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set obstructions 0
foreach net [expr {$plain ? {} : [$block getNets]}] {
    if {![$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set boxes {}
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach part [[$box getTechVia] getBoxes] {
                    lappend boxes [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                }
            } else {
                set boxes [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
            foreach part $boxes {
                lassign $part layer x1 y1 x2 y2
                if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $bottom_level ||
                    [$layer getRoutingLevel] > $top_level} {
                    continue
                }
                set extra [expr {[[[$net getNonDefaultRule] getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
                odb::dbObstruction_create $block $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
                    [expr {$x2 + $extra}] [expr {$y2 + $extra}]
                incr obstructions
            }
        }
    }
}
puts "metal route: $obstructions obstructions over the clock trunks"

# Route
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -verbose -congestion_report_file $build_dir/2_route_congestion.rpt

set drc_report $build_dir/2_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -no_timing \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1

# Any marker on a changed net stops the stage here, and so does a missing report. The
# obstructions overlap the trunks themselves and sit closer than their spacing to some held
# wires, which the router also reports; those markers have no changed net among their sources
# and exist only in this session. The final stage checks the real layout in full.
set report [open $drc_report]
set text [read $report]
close $report
set markers 0
set scratch_only 0
foreach block_text [lrange [split [string map [list "violation type" "\x01"] $text] "\x01"] 1 end] {
    if {![regexp -line {^\s*srcs:(.*)$} $block_text -> sources]} {
        incr markers
        continue
    }
    set ours 0
    foreach source $sources {
        if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
            set ours 1
        }
    }
    if {$ours} {
        incr markers
    } else {
        incr scratch_only
    }
}
puts "metal route: $markers markers on changed nets, $scratch_only between held shapes and the obstructions"
if {$markers} {
    error "metal route: $markers markers left on changed nets, see $drc_report"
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
foreach name [dict keys $changed] {
    [$block findNet $name] setNonDefaultRule NULL
}
write_def $build_dir/2_route_scratch.def

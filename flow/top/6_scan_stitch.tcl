# Top scan chains by clock domain, stitched by location, and the scan_en tree

source flow/top/settings.tcl
set stage_input $build_dir/5_global_place.odb
source flow/common/open.tcl
read_liberty [lane_lib $corner]

set block [ord::get_db_block]

# Clock domains
# A flop's clock is traced back through buffers and clock gates to its port.
proc clock_port {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master_name [[$inst getMaster] getName]
        foreach {pattern pin} {BUF* A ICG* CLK} {
            if {[string match $pattern $master_name]} {
                return [clock_port [[$inst findITerm $pin] getNet]]
            }
        }
    }
    return ""
}

set domains {clk {} clk_ctl {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan stitch: [$inst getName] is clocked from '$port'"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain order
# Each chain owns a horizontal band of the spine with an equal share of its
# domain's flops. It runs east along the band's upper half and back west along
# the lower half, so it starts and ends beside its pins on the west edge.
proc loop_order {flops} {
    set by_y [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set back [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set out [lsort -integer -index 1 [lrange $by_y $half end]]
    lmap flop [concat $out $back] { lindex $flop 0 }
}
proc split_bands {flops count} {
    set by_y [lsort -integer -decreasing -index 2 $flops]
    set total [llength $by_y]
    set bands {}
    for {set band 0} {$band < $count} {incr band} {
        lappend bands [lrange $by_y [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    }
    return $bands
}

set chains {}
foreach {port numbers} [list clk $core_chains clk_ctl $control_chains] {
    set flops [dict get $domains $port]
    if {[llength $flops] < [llength $numbers]} {
        error "scan stitch: $port has only [llength $flops] flops"
    }
    foreach number $numbers band [split_bands $flops [llength $numbers]] {
        dict set chains $number [loop_order $band]
    }
}

# Stitching
# The RTL ties the top's scan outputs low, so the tie cell and any buffer behind it go first.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    foreach term [$net getITerms] {
        set driver [$term getInst]
        set master_name [[$driver getMaster] getName]
        set input ""
        if {[string match BUF* $master_name]} {
            set input [[$driver findITerm A] getNet]
        } elseif {![string match TIE* $master_name]} {
            error "scan stitch: [$driver getName] drives a top scan output in the RTL"
        }
        odb::dbInst_destroy $driver
        if {$input ne "" && $input ne "NULL"} {
            remove_dead_driver $input
        }
    }
    odb::dbNet_destroy $net
}

set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
dict for {number flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$number"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${number}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dead_driver $old_net
    }
    $scan_out connect $previous
    puts "scan stitch: chain $number holds [llength $flops] flops"
}

# Scan enable tree
# Sinks are taken west to east in groups of at most scan_enable_fanout, each
# group gets a buffer at its centre, and the buffers are grouped the same way
# until one root buffer is left, which is the port's only load.
proc centre {term} {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        return [lrange [$term getAvgXY] 1 2]
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers that placement already put on scan_en are taken out first.
proc scan_enable_sinks {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            lappend found {*}[scan_enable_sinks $out]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        } else {
            lappend found $term
        }
    }
    return $found
}

set scan_enable [$block findNet scan_en]
set sinks [lmap term [scan_enable_sinks $scan_enable] { list $term {*}[centre $term] }]
puts "scan stitch: scan_en reaches [llength $sinks] pins"
set level 0
while {[llength $sinks] > 1} {
    set sinks [lsort -integer -index 1 $sinks]
    set drivers {}
    for {set first 0} {$first < [llength $sinks]} {incr first $scan_enable_fanout} {
        set group [lrange $sinks $first [expr {$first + $scan_enable_fanout - 1}]]
        set index [llength $drivers]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
        set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
        set x 0
        set y 0
        foreach sink $group {
            lassign $sink term sink_x sink_y
            $term disconnect
            $term connect $net
            incr x $sink_x
            incr y $sink_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $x $y]
    }
    puts "scan stitch: scan_en tree level $level has [llength $drivers] buffers"
    set sinks $drivers
    incr level
}
foreach sink $sinks {
    [lindex $sink 0] connect $scan_enable
}
global_connect

write_db $build_dir/6_scan_stitch.odb
write_def $build_dir/6_scan_stitch.def
write_verilog $build_dir/6_scan_stitch.v

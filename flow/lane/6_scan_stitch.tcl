# Scan chains stitched by location

source flow/lane/settings.tcl
set stage_input $build_dir/5_global_place.odb
source flow/common/open.tcl
read_sdc $func_sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $scan_chains} {
    error "scan stitch: only [llength $flops] scan flops"
}

# Chain order
# The core is cut into one vertical stripe a chain, each with the same number of flops.
# A chain climbs the west half of its stripe row band by row band and comes down the east half,
# so it starts and ends near the pin edge.
set band_height [expr {round(5.0 * $dbu)}]
proc snake {flops going_up band_height} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {$y / $band_height}]
        if {!$going_up} {
            set band [expr {-$band}]
        }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set by_x [lsort -integer -index 1 $flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set stripe [lrange $by_x $first $last]
    set half [expr {[llength $stripe] / 2}]
    lappend chains [concat \
        [snake [lrange $stripe 0 [expr {$half - 1}]] 1 $band_height] \
        [snake [lrange $stripe $half end] 0 $band_height]]
}

# Stitching
# The RTL ties scan_out low, so its tie cell, and any buffers that repair put behind it, go first.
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
            error "scan stitch: [$driver getName] drives a scan output in the RTL"
        }
        odb::dbInst_destroy $driver
        if {$input ne "" && $input ne "NULL"} {
            remove_dead_driver $input
        }
    }
    odb::dbNet_destroy $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    set old_net [$scan_out getNet]
    $scan_out disconnect
    remove_dead_driver $old_net

    # The last flop's output also feeds logic, so the port gets a buffer of its own
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] scan_out_buffer_$chain]
    lassign [[lindex [lindex $chains $chain] end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    puts "scan stitch: chain $chain holds [llength [lindex $chains $chain]] flops"
}
global_connect

# The scan_out wires and the new loads on each flop output get their repair here
estimate_parasitics -placement
repair_design

write_db $build_dir/6_scan_stitch.odb
write_def $build_dir/6_scan_stitch.def
write_verilog $build_dir/6_scan_stitch.v

# Lane floorplan from the synthesized netlist

source flow/lane/settings.tcl
source flow/common/open.tcl

read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The die is 2:1 and a whole number of rows tall, and the core leaves the pin band free.
# We take the smallest die whose core brings the utilization down to the target.
set used_area [expr {$cell_area + $macro_area}]
set rows [expr {$pin_band_rows + 1}]
while {1} {
    set die_height [expr {$rows * $row_height}]
    set die_width [expr {$aspect_ratio * $die_height}]
    set core_height [expr {($rows - $pin_band_rows) * $row_height}]
    if {$used_area / ($die_width * $core_height) <= $utilization} {
        break
    }
    incr rows
}
set core_bottom [expr {$pin_band_rows * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set core_area [expr {$die_width * $core_height}]
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.4f" \
    $die_width $die_height $cell_area $macro_area [expr {$used_area / $core_area}]]

# Macro row along the north edge
# West to east: a residual pair facing each other across a channel, the chunk buffer back to back
# with the west pair, then a channel that the chunk buffer's pins face, and the east pair.
# fakeram and fakeregfile pins sit on the west edge in R0, so MY turns them east.
set residual {}
set chunk {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend residual [$inst getName] }
        fakeregfile_128x64 { lappend chunk [$inst getName] }
    }
}
set residual [lsort -dictionary $residual]
if {[llength $residual] != 4 || [llength $chunk] != 1} {
    error "floorplan: expected 4 residual macros and 1 chunk buffer, found [llength $residual] and [llength $chunk]"
}

proc master_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size [lindex $residual 0]] ram_width ram_height
lassign [master_size $chunk] chunk_width chunk_height

# Macro pins on M4 land on tracks when the bottom edge is a multiple of the M4 pitch
set m4_pitch 0.048
proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}
set ram_y [snap_down [expr {$die_height - $ram_height}] $m4_pitch]
set chunk_y [snap_down [expr {$die_height - $chunk_height}] $m4_pitch]

# The three channels share what the macros and the halo gap behind the chunk buffer leave
set channel [snap_down [expr {($die_width - 4 * $ram_width - $chunk_width - 2 * $macro_halo) / 3}] $site_width]
if {$channel < $min_channel} {
    error "floorplan: macro channels of $channel um are below $min_channel um"
}
set x 0.0
foreach {name orientation width y gap} [list \
        [lindex $residual 0] MY $ram_width $ram_y $channel \
        [lindex $residual 1] R0 $ram_width $ram_y [expr {2 * $macro_halo}] \
        $chunk MY $chunk_width $chunk_y $channel \
        [lindex $residual 2] MY $ram_width $ram_y $channel] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set x [expr {$x + $width + $gap}]
}
# The last macro ends on the east edge, so the rounding of the channels collects in the east pair
place_macro -macro_name [lindex $residual 3] -location [list [expr {$die_width - $ram_width}] $ram_y] -orientation R0

# Halos
foreach name [concat $residual $chunk] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, 0)}] [expr {[$box yMin] - $halo}] \
        [expr {min([$box xMax] + $halo, round($die_width * $dbu))}] [expr {min([$box yMax] + $halo, round($die_height * $dbu))}]
}

# Port pins on the south edge
# Bus bits ascend from west to east, and every pin sits on an M5 track.
set pins {}
foreach port $port_order {
    set bits [get_ports -quiet $port\[*\]]
    if {![llength $bits]} {
        set bits [get_ports -quiet $port]
    }
    set bits [lsort -dictionary [lmap bit $bits { get_name $bit }]]
    if {![llength $bits]} {
        error "floorplan: no port $port"
    }
    lappend pins {*}$bits
}
set all_ports [get_ports *]
if {[llength $pins] != [llength $all_ports]} {
    error "floorplan: [llength $pins] ports ordered, the netlist has [llength $all_ports]"
}

set m5_pitch 0.048
set m5_offset 0.012
set pin_pitch [snap_down [expr {$die_width / [llength $pins]}] $m5_pitch]
set pin_x [expr {[snap_down [expr {($die_width - $pin_pitch * ([llength $pins] - 1)) / 2}] $m5_pitch] + $m5_offset}]
foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $pin_x [expr {$pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length]
    set pin_x [expr {$pin_x + $pin_pitch}]
}

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def

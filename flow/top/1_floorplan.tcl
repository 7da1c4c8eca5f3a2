# Top floorplan: die from the lanes, lane rows, edge pins

source flow/top/settings.tcl
source flow/common/open.tcl
read_lef $lane_lef
read_liberty [lane_lib $corner]

read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Lanes
set lanes [concat $upper_row $lower_row]
foreach name $lanes {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_master} {
        error "floorplan: no lane $name in the netlist"
    }
}
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]

# Die
# Across: margin, four lanes with three channels, margin. Up: margin, lower row,
# spine, upper row, margin. The planned lane of 152 x 76 um with channels of at
# most 12 um and a 57 um spine gives 3 + 4 x 152 + 3 x 12 + 3 = 650 um by
# 3 + 76 + 57 + 76 + 3 = 215 um. Snapping the lanes to their grid takes a little
# off the channels, and snapping to whole rows a little onto the spine. The lane's
# size comes from its LEF, so a smaller lane shrinks the die with it.
set lane_pitch [snap_down [expr {$lane_width + $channel_limit}] $lane_grid_x]
set channel [expr {$lane_pitch - $lane_width}]
if {$channel < 0 || $channel > $channel_limit + 1e-6} {
    error "floorplan: channel of $channel um between lanes"
}
set core_x [snap_up $edge_margin $lane_grid_x]
set core_y [snap_up $edge_margin $row_height]
set row_width [expr {3 * $lane_pitch + $lane_width}]
set core_height [snap_up [expr {2 * $lane_height + $spine_height}] $row_height]
set spine [expr {$core_height - 2 * $lane_height}]
set die_width [expr {$row_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $row_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

puts [format "floorplan: die %.3f x %.3f um, lane %.3f x %.3f um, channels %.3f um, spine %.3f um" \
    $die_width $die_height $lane_width $lane_height $channel $spine]

# Lane rows
set spine_bottom [expr {$core_y + $lane_height}]
set spine_top [expr {$spine_bottom + $spine}]
foreach name $upper_row column {0 1 2 3} {
    place_macro -macro_name $name -location [list [expr {$core_x + $column * $lane_pitch}] $spine_top] \
        -orientation R0
}
foreach name $lower_row column {0 1 2 3} {
    place_macro -macro_name $name -location [list [expr {$core_x + $column * $lane_pitch}] $core_y] \
        -orientation MX
}
foreach name $lanes {
    [$block findInst $name] setPlacementStatus FIRM
}

# Channels
# Cells placed between two lanes would sit far from the spine and in rows too
# short for taps, so the channels are kept free of cells.
foreach row_bottom [list $core_y $spine_top] {
    for {set column 0} {$column < 3} {incr column} {
        set left [expr {$core_x + $column * $lane_pitch + $lane_width}]
        odb::dbBlockage_create $block \
            [expr {round($left * $dbu)}] [expr {round($row_bottom * $dbu)}] \
            [expr {round(($left + $channel) * $dbu)}] [expr {round(($row_bottom + $lane_height) * $dbu)}]
    }
}

# Pins
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        set found [get_ports -quiet $port\[*\]]
        if {![llength $found]} {
            set found [get_ports -quiet $port]
        }
        if {![llength $found]} {
            error "floorplan: no port $port"
        }
        lappend bits {*}[lsort -dictionary [lmap bit $found { get_name $bit }]]
    }
    return $bits
}

# Tracks that an M7 strap pair or its spacing covers
set m7_clearance 0.1
proc under_strap {x} {
    global core_x m7_width m7_spacing m7_pitch m7_offset m7_clearance
    set from [expr {fmod($x - $core_x - $m7_offset + $m7_width / 2 + $m7_clearance, $m7_pitch)}]
    if {$from < 0} {
        set from [expr {$from + $m7_pitch}]
    }
    expr {$from < 2 * $m7_width + $m7_spacing + 2 * $m7_clearance}
}

# Pins a given pitch apart on the layer's tracks, from a start coordinate on.
# Along the south edge a pin that would fall under an M7 strap moves to the next free track.
# The offset comes from the block's track grid, which differs from the LEF's, because
# the router wants a pin drawn along the layer's direction to sit on a track.
proc line_pins {bits layer from pitch edge} {
    global pin_length block
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set track [microns [$tech_layer getPitch]]
    set grid [$block findTrackGrid $tech_layer]
    set offset [microns [lindex [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}] 0]]
    set width [microns [$tech_layer getWidth]]
    set step [snap_down $pitch $track]
    set at [expr {$offset + [snap_up [expr {$from - $offset}] $track]}]
    foreach bit $bits {
        switch $edge {
            south {
                while {[under_strap $at]} {
                    set at [expr {$at + $track}]
                }
                place_pin -pin_name $bit -layer $layer -location [list $at [expr {$pin_length / 2}]] \
                    -pin_size [list $width $pin_length]
            }
            west {
                place_pin -pin_name $bit -layer $layer -location [list [expr {$pin_length / 2}] $at] \
                    -pin_size [list $pin_length $width]
            }
        }
        set at [expr {$at + $step}]
    }
    return $at
}

# South edge: ingress west of clk, egress east of it
# The ingress group is laid out once to find its length with the straps skipped,
# then again so that it ends next to clk.
set middle [expr {$die_width / 2}]
set clock_gap 4.0
set ingress_bits [port_bits $ingress_pins]
set egress_bits [port_bits $egress_pins]
set ingress_length [expr {[line_pins $ingress_bits $south_layer 0 $stream_pin_pitch south] - $stream_pin_pitch}]
set ingress_from [expr {$middle - $clock_gap - $ingress_length}]
line_pins $ingress_bits $south_layer $ingress_from $stream_pin_pitch south
line_pins $egress_bits $south_layer [expr {$middle + $clock_gap}] $stream_pin_pitch south
line_pins clk $south_layer $middle $stream_pin_pitch south

# West edge, north to south within the spine, 2 um clear of the lane rows
set west_bits [port_bits $west_pins]
set west_pitch [expr {($spine_top - $spine_bottom - 4) / [llength $west_bits]}]
line_pins [lreverse $west_bits] $west_layer [expr {$spine_bottom + 2}] $west_pitch west

set placed [llength [concat $ingress_bits $egress_bits $west_bits clk]]
if {$placed != [llength [get_ports *]]} {
    error "floorplan: $placed pins placed, the netlist has [llength [get_ports *]] ports"
}

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def

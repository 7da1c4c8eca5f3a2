# Clock tree: register trees, the lanes' trunk and column taps, padding against the lanes, then repair

source flow/top/settings.tcl
set stage_input $build_dir/7_detail_place.odb
source flow/top/open_corners.tcl
read_sdc $func_sdc
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Lane clock pins off the tree
# The tree builder would put the lanes on a macro tree of their own, so they
# come off clk here and go on a trunk of their own below.
set lane_pins {}
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        dict set lane_pins [$inst getName] $term
    }
}
foreach term [dict values $lane_pins] {
    $term disconnect
}
puts "clock tree: [dict size $lane_pins] lane clock pins held back"

# Register trees
# The tree builder builds the top's registers and clock gates in one tree from
# the port, because it balances the trees behind the gates against the rest
# only when it builds the whole tree. With one tree a column, each gate's tree
# stood on its own, and the skew between them cost some 20,000 hold buffers.
# The tree's upper nets get no wider spacing. With 130 mm of clock wire the
# router could not keep it at some 50,000 places and did not converge.
source $::env(PNR_HOOKS)
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -apply_ndr none \
    {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]
global_connect
detailed_placement
set register_root [[lindex [$clock_net getITerms] 0] getInst]
puts "clock tree: the register tree starts at [$register_root getName]"

# Spine
set spine_bottom 0
set spine_top inf
foreach name $lower_row {
    set spine_bottom [expr {max($spine_bottom, [microns [[[$block findInst $name] getBBox] yMax]])}]
}
foreach name $upper_row {
    set spine_top [expr {min($spine_top, [microns [[[$block findInst $name] getBBox] yMin]])}]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# Trunk cells
proc clock_buffer {name master x y input} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# Column taps stand between the two lanes' clock pins, which face each other across the spine.
set tap_x {}
foreach upper $upper_row lower $lower_row {
    set x 0
    foreach name [list $upper $lower] {
        lassign [[dict get $lane_pins $name] getAvgXY] found pin_x pin_y
        set x [expr {$x + [microns $pin_x] / 2}]
    }
    lappend tap_x $x
}
lassign $tap_x x0 x1 x2 x3
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]

# Lanes' trunk
# The input buffer stands where the clock wire leaves the central channel, and
# the root at the centre of the taps, so every tap is three equal spans from it:
# root to repeater, repeater to the pair's midpoint, midpoint to the tap.
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found pin_x pin_y
set trunk [clock_buffer clock_input $clock_trunk_buffer [microns $pin_x] [expr {$spine_bottom + 1.0}] $clock_net]
set root [clock_buffer clock_root $clock_trunk_buffer $root_x $spine_middle $trunk]
set west [clock_buffer clock_west_repeater $clock_trunk_buffer [expr {($root_x + $west_x) / 2}] $spine_middle $root]
set east [clock_buffer clock_east_repeater $clock_trunk_buffer [expr {($root_x + $east_x) / 2}] $spine_middle $root]
set west [clock_buffer clock_west $clock_trunk_buffer $west_x $spine_middle $west]
set east [clock_buffer clock_east $clock_trunk_buffer $east_x $spine_middle $east]

# Each column tap feeds the clock pins of its upper and lower lane, which face each other across the spine.
foreach upper $upper_row lower $lower_row x $tap_x column {0 1 2 3} {
    set tap [clock_buffer clock_tap$column $clock_trunk_buffer $x $spine_middle [expr {$column < 2 ? $west : $east}]]
    [dict get $lane_pins $upper] connect $tap
    [dict get $lane_pins $lower] connect $tap
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Latency
# The mean of early and late arrival at a pin, at the slow corner, in ps.
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock tree: no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Flops behind a net, through clock buffers and gates, by instance name
proc branch_flops {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend found [string map {\\ {}} [$inst getName]]
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[branch_flops [$out getNet]]
            }
        }
    }
    return $found
}

# Mean arrival at the clock pins of about 200 of the named flops, taken evenly from the list
proc mean_arrival {names clock} {
    set step [expr {max(1, [llength $names] / 200)}]
    set wanted {}
    for {set i 0} {$i < [llength $names]} {incr i $step} {
        dict set wanted [lindex $names $i] 1
    }
    set total 0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $wanted [string map {\\ {}} [get_full_name [$pin instance]]]]} {
            set total [expr {$total + [arrival $pin $clock]}]
            incr count
        }
    }
    if {!$count} {
        error "clock tree: no registers of $clock found"
    }
    expr {$total / $count}
}

# Lane insertion delay
# The lane's timing view gives the delay from its clock pin to its registers as
# max_clock_tree_path, read here at the slew seen at the pin.
proc lane_insertion {slew} {
    set file [open [lane_lib ss]]
    set text [read $file]
    close $file
    if {![regexp {index_1\("([^"]+)"\);\s*\}\s*lu_table_template\(template_3\)} $text -> index]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
        error "clock tree: no clock tree path in [lane_lib ss]"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    set share [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
    expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunk latency
foreach pin {clock_input/A clock_root/A clock_west/A clock_tap0/A clock_tap1/A clock_tap2/A clock_tap3/A u_lane0/clk u_lane2/clk} {
    puts [format "clock tree: %s at %.1f ps" $pin [arrival [get_pins $pin] clk]]
}

# Padding
# The top's registers and each column's lanes, which the lanes' timing view
# places behind their clock pin, are brought to one latency. The target is the
# latest of them, so pad buffers go in ahead of the others, one at a time, until
# each is within 8 ps. A pad ahead of two lane clock pins is a trunk buffer,
# because a small one adds some 60 ps on their load.
proc lane_arrival {upper} {
    set pin [get_pins $upper/clk]
    expr {[arrival $pin clk] + [lane_insertion [get_property $pin slew_max]]}
}
proc pad {loads time target name location cell} {
    set pads 0
    while {$pads < 40} {
        set at [uplevel 1 $time]
        if {$target - $at < 8} {
            break
        }
        insert_buffer -buffer_cell $cell -load_pins [uplevel 1 $loads] \
            -location $location -buffer_name ${name}_$pads -net_name ${name}_${pads}_net
        estimate_parasitics -placement
        incr pads
    }
    puts [format "clock tree: %s, %d pad buffers, %.1f ps against %.1f ps" $name $pads $at $target]
}

set register_pin [get_pins [$register_root getName]/A]
set registers [branch_flops [[$register_root findITerm Y] getNet]]
set below [expr {[mean_arrival $registers clk] - [arrival $register_pin clk]}]
set target [expr {[arrival $register_pin clk] + $below}]
foreach upper $upper_row {
    set target [expr {max($target, [lane_arrival $upper])}]
}
puts [format "clock tree: clk's registers and lanes padded to %.1f ps" $target]
lassign [$register_root getLocation] x y
pad {set register_pin} {expr {[arrival $register_pin clk] + $below}} $target clock_register_pad \
    [list [microns $x] [microns $y]] $clock_pad_buffer
foreach upper $upper_row lower $lower_row column {0 1 2 3} {
    lassign [[$block findInst clock_tap$column] getLocation] x y
    pad [list get_pins [list $upper/clk $lower/clk]] [list lane_arrival $upper] $target clock_lane_pad$column \
        [list [microns $x] [microns $y]] $clock_trunk_buffer
}

# clk_ctl padding
# The CSR block's tree is padded towards clk's latency. The skew that is left
# on the crossings goes to hold repair.
set control_flops [branch_flops [$block findNet clk_ctl]]
set control_root [[lindex [[$block findNet clk_ctl] getITerms] 0] getInst]
lassign [$control_root getLocation] x y
pad [list get_pins [$control_root getName]/A] {mean_arrival $control_flops clk_ctl} $target clock_control_pad \
    [list [microns $x] [microns $y]] $clock_pad_buffer
global_connect
detailed_placement

# Scan chains by clock branch
# The top's chains were stitched by location before the tree, so neighbours in
# a chain often hang on different branches, mostly behind different clock
# gates, and the skew between them cost some 12,000 hold buffers on scan
# inputs. Each chain keeps its flops but now takes them one branch at a time,
# the branches in the band's order east and back west, and a branch's flops in
# the direction of travel.
proc scan_successor {net} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] && [[$term getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[string match BUF* $master_name]} {
            set found [scan_successor [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# The load on a net that leads to a port, directly or through buffers
proc port_load {net port} {
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
        return $port
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [port_load [[$inst findITerm Y] getNet] $port] ne ""} {
            return $term
        }
    }
    return ""
}

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
proc centre_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

foreach number [concat $core_chains $control_chains] {
    set head [[$block findBTerm "scan_in\[$number\]"] getNet]
    set flops {}
    set seen {}
    set inst [scan_successor $head]
    while {$inst ne ""} {
        if {[dict exists $seen $inst]} {
            error "scan restitch: chain $number loops at [$inst getName]"
        }
        dict set seen $inst 1
        lappend flops $inst
        set inst [scan_successor [[$inst findITerm QN] getNet]]
    }
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set tail [port_load [[[lindex $flops end] findITerm QN] getNet] $scan_out]
    if {$tail eq ""} {
        error "scan restitch: chain $number does not end at its scan_out"
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]

    # Branches in the band's loop order, by the centre of their flops
    set branches {}
    foreach inst $flops {
        dict lappend branches [[$inst findITerm CLK] getNet] $inst
    }
    set centres {}
    dict for {net members} $branches {
        set x 0
        set y 0
        foreach inst $members {
            set x [expr {$x + [centre_x $inst]}]
            set y [expr {$y + [centre_y $inst]}]
        }
        lappend centres [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set by_y [lsort -real -decreasing -index 2 $centres]
    set half [expr {([llength $by_y] + 1) / 2}]
    set order {}
    foreach centre [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]] {
        set members [lmap inst [dict get $branches [lindex $centre 0]] { list $inst [centre_x $inst] }]
        lappend order {*}[lmap member [lsort -integer -index 1 $members] { lindex $member 0 }]
    }
    foreach centre [lsort -real -decreasing -index 1 [lrange $by_y $half end]] {
        set members [lmap inst [dict get $branches [lindex $centre 0]] { list $inst [centre_x $inst] }]
        lappend order {*}[lmap member [lsort -integer -decreasing -index 1 $members] { lindex $member 0 }]
    }

    # A chain must not end on a synchronizer's first stage
    if {[string match *reset_sync* [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    set previous $head
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    puts "scan restitch: chain $number holds [llength $order] flops on [dict size $branches] clock branches"
}

# Buffers left without a load
set removed 1
set dead 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || ([llength [$out getBTerms]] == 0 && [llength [$out getITerms]] == 1)} {
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            set removed 1
            incr dead
        }
    }
}
puts "scan restitch: $dead buffers left without a load removed"

# Constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
# Shift mode is signed off for hold as well, so the scan enable is left free and repair sees the chains too
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] [get_ports $port_hold_inputs]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair
foreach net [get_nets -quiet {scan_en_tree_0_*}] {
    set_dont_touch $net
}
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

write_db $build_dir/8_clock_tree.odb
write_def $build_dir/8_clock_tree.def

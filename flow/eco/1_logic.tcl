# Late change on the frozen lane, as gates: a non-finite sum is not counted and
# not sent, leaves a residual of +0 and raises its chunk's flag on histogram_spare.
# The two flag registers are scan flops, stitched into the nearest chain links.
# The equivalence check of sign-off holds these gates to the changed RTL.

source flow/lane/settings.tcl
set stage_input $::env(ECO_START)
source flow/lane/open_corners.tcl
remove_fillers

set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set changed {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}
proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    return $net
}

# A new cell beside an existing one, its inputs on the given nets and its output on a new net
proc add_gate {name master inputs near} {
    global block db added
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
    if {$inst eq "NULL"} {
        error "eco: cannot create eco_$name"
    }
    lassign [[find_inst $near] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set out [odb::dbNet_create $block eco_${name}_out]
    [$inst findITerm Y] connect $out
    lappend added [$inst getName]
    return $out
}

# A register's D pin moved onto a new net
proc redrive {name net} {
    global changed
    set term [[find_inst $name] findITerm D]
    $term disconnect
    $term connect $net
    lappend changed $name
}

foreach j {0 1} {
    set low [expr {32 * $j + 23}]

    # First pass: a sum with an all-ones exponent, seen on the chunk buffer's write data
    set exponent {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend exponent [pin_net u_chunk.u_macro "wdata_in\[[expr {$low + $bit}]\]"]
    }
    set near "count_bin\[$j\]\[0\]\$_DFF_P_"
    set high_a [add_gate first_high_a_$j AND4x1_ASAP7_75t_L [list A [lindex $exponent 0] B [lindex $exponent 1] C [lindex $exponent 2] D [lindex $exponent 3]] $near]
    set high_b [add_gate first_high_b_$j AND4x1_ASAP7_75t_L [list A [lindex $exponent 4] B [lindex $exponent 5] C [lindex $exponent 6] D [lindex $exponent 7]] $near]
    set first_nonfinite [add_gate first_nonfinite_$j AND2x2_ASAP7_75t_L [list A $high_a B $high_b] $near]

    # All ones is no bin, so the histogram does not count the sum
    for {set bit 0} {$bit < 7} {incr bit} {
        set name "count_bin\[$j\]\[$bit\]\$_DFF_P_"
        set out [add_gate count_bin_${j}_$bit OR2x2_ASAP7_75t_L [list A [pin_net $name D] B $first_nonfinite] $name]
        redrive $name $out
    }

    # Second pass: the stage 3 sum's exponent, from the registers' inverted outputs
    set inverted {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend inverted [pin_net "g_second_pass\[$j\].pass_sum_3\[[expr {23 + $bit}]\]\$_DFF_P_" QN]
    }
    set near "egress_valid\[$j\]\$_SDFF_PP0_"
    set low_a [add_gate pass_low_a_$j OR4x1_ASAP7_75t_L [list A [lindex $inverted 0] B [lindex $inverted 1] C [lindex $inverted 2] D [lindex $inverted 3]] $near]
    set low_b [add_gate pass_low_b_$j OR4x1_ASAP7_75t_L [list A [lindex $inverted 4] B [lindex $inverted 5] C [lindex $inverted 6] D [lindex $inverted 7]] $near]
    # One copy of the finite flag for every eight residual bits
    set finite {}
    for {set group 0} {$group < 4} {incr group} {
        lappend finite [add_gate pass_finite_${j}_$group OR2x2_ASAP7_75t_L [list A $low_a B $low_b] \
            "write_data\[[expr {32 * $j + 8 * $group}]\]\$_DFF_P_"]
    }
    set nonfinite [add_gate pass_nonfinite_$j NOR2x1_ASAP7_75t_L [list A $low_a B $low_b] $near]

    # Not sent, unless the lane is draining
    set drain_inverted [pin_net "drain_valid\[2\]\$_SDFF_PP0_" QN]
    set allowed [add_gate egress_allowed_$j NAND2x1_ASAP7_75t_L [list A $nonfinite B $drain_inverted] $near]
    set out [add_gate egress_valid_$j AND2x2_ASAP7_75t_L [list A [pin_net $near D] B $allowed] $near]
    redrive $near $out

    # Residual +0
    for {set bit 0} {$bit < 32} {incr bit} {
        set name "write_data\[[expr {32 * $j + $bit}]\]\$_DFF_P_"
        set out [add_gate write_data_[expr {32 * $j + $bit}] AND2x2_ASAP7_75t_L [list A [pin_net $name D] B [lindex $finite [expr {$bit / 8}]]] $name]
        redrive $name $out
    }
}

# Non-finite flag of each histogram bank
# Register outputs are inverted, so each one that the flag needs gets an inverter.
set near "u_histogram.histogram_spare\$_DFF_P_"
set flag_clock [pin_net $near CLK]
proc true_of {label name} {
    global near
    add_gate ${label}_true INVx1_ASAP7_75t_L [list A [pin_net $name QN]] $near
}
set valid [true_of count_valid "stage_valid\[6\]\$_SDFF_PP0_"]
set bank [true_of count_bank "stage_chunk\[6\]\[0\]\$_DFF_P_"]
set bank_low [pin_net "stage_chunk\[6\]\[0\]\$_DFF_P_" QN]
set reset [true_of reset "reset_q\$_DFF_P_"]
set reading [true_of reading "u_histogram.reading\$_SDFFE_PP0P_"]
set read_bank [true_of read_bank "u_histogram.read_bank\$_DFFE_PP_"]
set read_bank_low [pin_net "u_histogram.read_bank\$_DFFE_PP_" QN]

# A counted sum was non-finite when its count_bin register holds all ones
set seen {}
foreach j {0 1} {
    set inverted {}
    for {set bit 0} {$bit < 7} {incr bit} {
        lappend inverted [pin_net "count_bin\[$j\]\[$bit\]\$_DFF_P_" QN]
    }
    set any_a [add_gate seen_a_$j OR4x1_ASAP7_75t_L [list A [lindex $inverted 0] B [lindex $inverted 1] C [lindex $inverted 2] D [lindex $inverted 3]] $near]
    set any_b [add_gate seen_b_$j OR3x1_ASAP7_75t_L [list A [lindex $inverted 4] B [lindex $inverted 5] C [lindex $inverted 6]] $near]
    lappend seen [add_gate seen_$j NOR2x1_ASAP7_75t_L [list A $any_a B $any_b] $near]
}
set seen [add_gate seen OR2x2_ASAP7_75t_L [list A [lindex $seen 0] B [lindex $seen 1]] $near]

# The last slice of a bank's readout clears its flag
set slice_low {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend slice_low [pin_net "u_histogram.read_slice\[$bit\]\$_DFFE_PP_" QN]
}
set slice_zero [add_gate slice_zero AND4x1_ASAP7_75t_L [list A [lindex $slice_low 0] B [lindex $slice_low 1] C [lindex $slice_low 2] D [lindex $slice_low 3]] $near]

# The flags are scan flops, like every other register of the lane
set flag_master [$db findMaster [dict get $scan_flop_map DFFHQNx1]_ASAP7_75t_L]
set flags {}
foreach flag_bank {0 1} bank_net [list $bank_low $bank] read_net [list $read_bank_low $read_bank] {
    set flop [odb::dbInst_create $block $flag_master eco_nonfinite_$flag_bank]
    lassign [[find_inst $near] getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect $flag_clock
    set flag_low [odb::dbNet_create $block eco_nonfinite_${flag_bank}_low]
    [$flop findITerm QN] connect $flag_low
    lappend added [$flop getName]

    set flag [add_gate nonfinite_${flag_bank}_true INVx1_ASAP7_75t_L [list A $flag_low] $near]
    set set_term [add_gate set_$flag_bank AND3x1_ASAP7_75t_L [list A $valid B $bank_net C $seen] $near]
    set end_term [add_gate end_$flag_bank AND3x1_ASAP7_75t_L [list A $reading B $read_net C $slice_zero] $near]
    set clear [add_gate clear_$flag_bank OR2x2_ASAP7_75t_L [list A $reset B $end_term] $near]
    set keep [add_gate keep_$flag_bank OR2x2_ASAP7_75t_L [list A $flag B $set_term] $near]
    set clear_low [add_gate clear_low_$flag_bank INVx1_ASAP7_75t_L [list A $clear] $near]
    set next [add_gate next_$flag_bank AND2x2_ASAP7_75t_L [list A $keep B $clear_low] $near]
    [$flop findITerm D] connect $next
    lappend flags $flag
}

# Scan
# Each flag flop goes into the chain link that its place lengthens least, between the
# link's driver (a flop, a hold buffer or scan_in) and the scan flop that the link feeds.
# Ports and the number of chains stay as frozen.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc driver_place {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [centre [[$term getInst] getBBox]]
        }
    }
    foreach term [$net getBTerms] {
        return [centre [$term getBBox]]
    }
    error "eco: scan link [$net getName] has no driver"
}

set scan_changed {}
foreach flag_bank {0 1} {
    set flop [find_inst eco_nonfinite_$flag_bank]
    set place [centre [$flop getBBox]]
    set best ""
    foreach inst [$block getInsts] {
        if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set link [[$inst findITerm SI] getNet]
        if {$link eq "NULL" && [string match eco_nonfinite_* [$inst getName]]} {
            continue
        } elseif {$link eq "NULL"} {
            error "eco: scan flop [$inst getName] has no scan input"
        }
        set from [driver_place $link]
        set to [centre [$inst getBBox]]
        set cost [expr {[distance $from $place] + [distance $place $to] - [distance $from $to]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }

    set scan_in [$best findITerm SI]
    set link [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    $scan_in connect [[$flop findITerm QN] getNet]
    lappend scan_changed [$best getName] [$flop getName]
    puts [format "eco: scan: %s goes in ahead of %s, on link %s (%.1f um more wire)" [$flop getName] \
        [$best getName] [$link getName] [expr {double($best_cost) / [$block getDbUnitsPerMicron]}]]
}

# Scan inputs as stitched, for the record
set scan_report {}
foreach name [lsort -unique $scan_changed] {
    set link [[[find_inst $name] findITerm SI] getNet]
    set driver [lmap term [$link getITerms] { expr {[$term isOutputSignal] ? [[$term getInst] getName] : [continue]} }]
    lappend scan_report [list $name $driver [$link getName]]
}

# The spare bit carries the flag of the bank being read out
set selected [add_gate spare_select AO22x1_ASAP7_75t_L [list A1 $read_bank_low A2 [lindex $flags 0] B1 $read_bank B2 [lindex $flags 1]] $near]
redrive $near [add_gate spare AND2x2_ASAP7_75t_L [list A $reading B $selected] $near]

puts "eco: [llength $added] cells added, [llength $changed] registers with a new input"
foreach name $changed {
    puts "eco: changed $name"
}

write_db $build_dir/1_logic.odb
write_verilog $build_dir/1_logic.v

# Instances added and registers whose input changed, for the record
set report [open $build_dir/1_logic_instances.txt w]
foreach name $added {
    puts $report "added $name"
}
foreach name $changed {
    puts $report "changed $name D"
}
foreach entry $scan_report {
    lassign $entry name driver link
    puts $report "changed $name SI from $driver on $link"
}
close $report

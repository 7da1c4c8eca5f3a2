# Metal-only change on the late change's routed lane: a saturating sum at stage 5 also sets
# its bank's flag. Spare gates of the clusters in columns 1 to 3 take the logic, and no cell
# is added, removed, moved or resized. The equivalence check of sign-off holds these
# connections to the changed RTL.

source flow/lane/settings.tcl
set stage_input $::env(METAL_START)
source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets {}
set used {}
set pin_changes {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}
proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal: $name/$pin is not connected"
    }
    return $net
}
proc chunk_net {bit} {
    pin_net u_chunk.u_macro "wdata_in\[$bit\]"
}
# The input of the inverter that drives a net, which carries its complement
proc complement_net {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set inst [$term getInst]
            if {![string match INV* [[$inst getMaster] getName]]} {
                error "metal: [$net getName] is driven by [$inst getName], not an inverter"
            }
            return [pin_net [$inst getName] A]
        }
    }
    error "metal: [$net getName] has no driver"
}
proc mark {net} {
    global changed_nets
    dict set changed_nets [$net getName] 1
}
proc move_pin {inst pin net} {
    global pin_changes
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        mark $old
        $term disconnect
    }
    $term connect $net
    mark $net
    lappend pin_changes [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# A spare gate of a cluster takes the given input nets, and its output drives a new net.
# Inputs left out of the list stay on the cluster's low tie net.
proc use_spare {cluster index function inputs} {
    global block used
    set inst [find_inst spare_${cluster}_$index]
    if {[dict exists $used [$inst getName]]} {
        error "metal: spare_${cluster}_$index is used twice"
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
        error "metal: spare_${cluster}_$index already drives a net"
    }
    foreach {pin net} $inputs {
        move_pin $inst $pin $net
    }
    set out [odb::dbNet_create $block metal_$function]
    move_pin $inst Y $out
    dict set used [$inst getName] [list $cluster $function]
    return $out
}

# Literals
# Element j is saturating when sum bits 30 to 24 and 22 to 15 are all ones. The late change's
# AND of bits 27 to 30 stands for those four, and bit 23 is left out. Element 0 reads every
# bit as written to the chunk buffer. Element 1 reads bits 15 to 22 at the inputs of their
# inverters, as complements, so that its first level can be NOR gates.
set high(0) [pin_net eco_first_high_b_0 Y]
set high(1) [pin_net eco_first_high_b_1 Y]
for {set bit 15} {$bit <= 26} {incr bit} {
    if {$bit == 23} {
        continue
    }
    set true(0,$bit) [chunk_net $bit]
    set true(1,$bit) [chunk_net [expr {32 + $bit}]]
    if {$bit <= 22} {
        set low(1,$bit) [complement_net $true(1,$bit)]
    }
}

# Bits 24 to 26 and the high exponent bits of both elements
# The high exponent bits come last, so they take the gates of the cluster beside high_b.
set upper_b(0) [use_spare 2_1 0 upper_b_0 [list A $true(0,26) B $high(0)]]
set upper_b(1) [use_spare 2_1 1 upper_b_1 [list A $true(1,26) B $high(1)]]
set upper_a(0) [use_spare 2_0 0 upper_a_0 [list A $true(0,24) B $true(0,25)]]
set upper_a(1) [use_spare 2_0 6 upper_a_1 [list A1 $true(1,24) A2 $true(1,25)]]
set upper(0) [use_spare 2_1 2 upper_0 [list A $upper_a(0) B $upper_b(0)]]
set upper(1) [use_spare 2_1 3 upper_1 [list A $upper_a(1) B $upper_b(1)]]

# Element 0, bits 15 to 22
set pair(0) [use_spare 1_1 0 lower_pair_0_0 [list A $true(0,15) B $true(0,16)]]
set pair(1) [use_spare 1_1 1 lower_pair_0_1 [list A $true(0,17) B $true(0,18)]]
set pair(2) [use_spare 1_1 7 lower_pair_0_2 [list A1 $true(0,19) A2 $true(0,19) B1 $true(0,20) B2 $true(0,20)]]
set pair(3) [use_spare 1_1 6 lower_pair_0_3 [list A1 $true(0,21) A2 $true(0,22)]]
set quad(0) [use_spare 1_1 2 lower_quad_0_0 [list A $pair(0) B $pair(1)]]
set quad(1) [use_spare 1_1 3 lower_quad_0_1 [list A $pair(2) B $pair(3)]]
set lower_low(0) [use_spare 1_0 0 lower_low_0 [list A $quad(0) B $quad(1)]]
set lower(0) [use_spare 1_0 4 lower_0 [list A $lower_low(0)]]

# Element 1, bits 15 to 22 from their complements
set pair(0) [use_spare 2_0 2 lower_pair_1_0 [list A $low(1,15) B $low(1,16)]]
set pair(1) [use_spare 2_0 3 lower_pair_1_1 [list A $low(1,17) B $low(1,18)]]
set pair(2) [use_spare 1_0 2 lower_pair_1_2 [list A $low(1,19) B $low(1,20)]]
set pair(3) [use_spare 1_0 3 lower_pair_1_3 [list A $low(1,21) B $low(1,22)]]
set quad(0) [use_spare 2_0 1 lower_quad_1_0 [list A $pair(0) B $pair(1)]]
set quad(1) [use_spare 1_0 1 lower_quad_1_1 [list A $pair(2) B $pair(3)]]
set lower(1) [use_spare 1_0 6 lower_1 [list A1 $quad(0) A2 $quad(0) B1 $quad(1) B2 $quad(1)]]

# Either element saturating, low
set none [use_spare 2_1 6 saturating_low [list A1 $lower(0) A2 $upper(0) B1 $lower(1) B2 $upper(1)]]

# Stage 5 qualifiers: valid, and the bank of each flag
# The bank register's output feeds the bin index, so the bank is taken behind the buffer that
# the register's output already drives (a hold buffer of its scan link), and the bin index's
# net gains no load.
set valid_low [pin_net "stage_valid\[5\]\$_SDFF_PP0_" QN]
set valid [use_spare 1_1 4 stage_valid_5 [list A $valid_low]]
set buffers {}
foreach term [[pin_net "stage_chunk\[5\]\[0\]\$_DFF_P_" QN] getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
    }
}
if {[llength $buffers] != 1} {
    error "metal: [llength $buffers] buffers on the output of stage_chunk\[5\]\[0\], one expected"
}
set bank_low [pin_net [lindex $buffers 0] Y]
set bank [use_spare 1_0 5 stage_bank_5 [list A $bank_low]]
set early_low(0) [use_spare 1_0 7 early_low_0 [list A1 $valid A2 $valid B1 $bank_low B2 $bank_low]]
set early_low(1) [use_spare 3_0 0 early_low_1 [list A $valid B $bank]]

# Each flag's set term also takes the early set: set | (valid & bank & saturating)
foreach flag_bank {0 1} cluster {2_1 2_0} {
    set set_term [pin_net eco_set_$flag_bank Y]
    set readers {}
    foreach term [$set_term getITerms] {
        if {[$term isInputSignal]} {
            lappend readers $term
        }
    }
    set set_low [use_spare 2_0 [expr {4 + $flag_bank}] set_low_$flag_bank [list A $set_term]]
    set early_set [use_spare $cluster 7 set_$flag_bank \
        [list A1 $early_low($flag_bank) A2 $none B1 $set_low B2 $set_low]]
    foreach term $readers {
        move_pin [$term getInst] [[$term getMTerm] getName] $early_set
    }
}

# Nets whose pins changed lose their wires, so that the router takes them again
set nets [lsort [dict keys $changed_nets]]
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal: [dict size $used] spare cells used, [llength $pin_changes] pins moved, [llength $nets] nets to route"

write_db $build_dir/1_logic.odb
write_def $build_dir/1_logic.def

# Records: the nets to route, and each spare used and pin moved
set report [open $build_dir/1_logic_nets.txt w]
puts $report [join $nets \n]
close $report
set report [open $build_dir/1_logic_instances.txt w]
foreach name [lsort -dictionary [dict keys $used]] {
    lassign [dict get $used $name] cluster function
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    puts $report [format "spare %s %s %s %s %.3f %.3f" $name $cluster $function [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $pin_changes {
    puts $report "pin [join $entry { }]"
}
close $report

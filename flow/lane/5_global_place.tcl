# Global placement, then electrical repair

source flow/lane/settings.tcl
set stage_input $build_dir/4_power_grid.odb
source flow/common/open.tcl
read_sdc $func_sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
buffer_ports -buffer_cell $port_buffer_cell

# Port register band
# Registers that a port reaches through buffers and inverters alone, and those repeaters,
# are kept in the rows along the pin edge.
proc repeater_fanout {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)x} [$master getName]]} {
            set out [[$inst findITerm Y] getNet]
            lappend found $inst {*}[repeater_fanout $out]
        }
    }
    return $found
}
proc repeater_fanin {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            return [list $inst]
        } elseif {[regexp {^(BUF|INV)x} [$master getName]]} {
            return [list $inst {*}[repeater_fanin [[$inst findITerm A] getNet]]]
        }
    }
    return {}
}

set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend port_registers {*}[repeater_fanout $net]
    } else {
        lappend port_registers {*}[repeater_fanin $net]
    }
}
set port_registers [lsort -unique $port_registers]
puts "port band: [llength $port_registers] registers and repeaters"

set core [$block getCoreArea]
set band [odb::dbRegion_create $block port_band]
odb::dbBox_create $band [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round($port_band_height * $dbu)}]
set group [odb::dbGroup_create $band port_registers]
foreach inst $port_registers {
    $group addInst $inst
}

# Placement
global_placement -timing_driven -density $place_density

# Electrical repair
estimate_parasitics -placement
repair_design

write_db $build_dir/5_global_place.odb
write_def $build_dir/5_global_place.def

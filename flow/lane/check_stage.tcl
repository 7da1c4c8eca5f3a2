# Constraint, macro and supply checks on a saved stage; any finding stops the run

source flow/lane/settings.tcl
set stage_input $::env(STAGE_DB)
source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/checks
file mkdir $report_dir
set findings {}

# Constraints
# A query that matches nothing is an error here, so a stale name in an SDC cannot pass silently.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list @ $command] {
        set found [unchecked_@ {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "@ $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(STAGE_SDC)} message]} {
    lappend findings "constraints: $message"
}

# Scan enable held at 1
# The ICG cell's only rising CLK to GCLK arc has no condition, and OpenSTA drops it once SE at 1
# makes a conditional arc true, which leaves every register behind a gate unclocked. We take the
# case off the port and hold the scan flops' SE pins behind its buffers instead, leaving the gates'
# SE pins free. The port and those pins are then untimed, and are taken out of the report below.
set released {}
set scan_enable [sta::find_pin scan_en]
if {$scan_enable ne "NULL" && [sta::pin_case_logic_value $scan_enable] eq "1"} {
    set leaves {}
    set visited {}
    set drivers [list $scan_enable]
    while {[llength $drivers]} {
        set driver [lindex $drivers end]
        set drivers [lrange $drivers 0 end-1]
        set pins [$driver connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_leaf] || ![$pin is_load] || [dict exists $visited $pin]} continue
            dict set visited $pin 1
            set cell [[$pin instance] liberty_cell]
            if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                lappend drivers {*}[get_pins -of_objects [$pin instance] -filter "direction == output"]
            } else {
                lappend leaves $pin
            }
        }
        $pins finish
    }

    # A leaf whose cell drives a clock is a clock gate
    set held {0 {} 1 {}}
    foreach pin $leaves {
        set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} {
            lappend released [get_full_name $pin]
        } else {
            dict lappend held [sta::pin_sim_logic_value $pin] $pin
        }
    }
    unset_case_analysis [get_ports scan_en]
    foreach value {0 1} {
        if {[llength [dict get $held $value]]} {
            set_case_analysis $value [dict get $held $value]
        }
    }
    set count [expr {[llength [dict get $held 0]] + [llength [dict get $held 1]]}]
    puts "scan enable: held at $count pins and left off [llength $released] clock gates"
    lappend released scan_en
}

# Setup gaps, less the released pins
# A warning is left out when every name under it was released.
with_output_to_variable setup_text { check_setup -verbose }
set kept {}
foreach warning [regexp -all -inline -line {^\S.*(?:\n  .*)*} $setup_text] {
    set lines [split $warning \n]
    set names [lrange $lines 1 end]
    set left [lmap line $names { expr {[string trim $line] in $released ? [continue] : $line} }]
    if {[llength $names] && ![llength $left]} continue
    lappend kept [lindex $lines 0] {*}$left
}
set mode [file rootname [file tail $::env(STAGE_SDC)]]
set report [open $report_dir/check_setup_$mode.rpt w]
if {[llength $kept]} {
    puts $report [join $kept \n]
}
close $report
if {[llength $kept]} {
    lappend findings "constraints: check_setup reports gaps (see $report_dir/check_setup_$mode.rpt)"
}

# Macros
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend findings "macro $name: not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend findings "macro $name: outside the die"
    }
    # The M4 pins meet their tracks only on this grid
    if {[$box yMin] % round(0.048 * $dbu)} {
        lappend findings "macro $name: bottom edge off the M4 track grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend findings "macro $name: overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} message]} {
    lappend findings "placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend findings "supply: [$inst getName]/[[$term getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt} message]} {
        lappend findings "supply: $net $message"
    }
}

if {[llength $findings]} {
    puts [join $findings \n]
    error "[llength $findings] findings on $stage_input"
}
puts "checks passed on $stage_input"

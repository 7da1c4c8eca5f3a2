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
# In shift mode the ICG cells see SE held at 1 and OpenSTA then passes no clock edge through them,
# so the gated registers read as unclocked there. That mode checks its ports, loops and clocks only.
set mode [file rootname [file tail $::env(STAGE_SDC)]]
if {[info exists ::env(STAGE_GATED_UNTIMED)]} {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks \
        > $report_dir/check_setup_$mode.rpt
} else {
    check_setup -verbose > $report_dir/check_setup_$mode.rpt
}
if {[file size $report_dir/check_setup_$mode.rpt]} {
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

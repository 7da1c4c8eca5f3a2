# Flat timing of one mode at one corner, across the top and its lane netlists

set out $::env(FLAT_OUT)
file mkdir [file dirname $out]

foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Parasitics, the top's own first, then each lane's under its instance
proc read_parasitics {} {
    foreach {instance spef} $::env(FLAT_SPEF) {
        if {$instance eq "."} {
            read_spef $spef
        } else {
            read_spef -path $instance $spef
        }
    }
}
read_parasitics

# The port budgets in the SDC count from the mean arrival of the built tree.
# The SDC's set_load is timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Scan enable held at 1
# The ICG cell gives GCLK its rising edge only in an arc without a condition,
# and the timer drops that arc once SE at 1 makes a conditional arc true, so
# the registers behind every gate would lose their active edge. We hold the
# leaf pins behind the port's buffers instead (the scan flops' SE pins) and
# leave the gates' SE pins free. Those pins and the port are listed, so that
# the check does not count them as untimed.
set released {}
set free {}
set scan_enable [sta::find_pin $::env(FLAT_SCAN_ENABLE)]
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
            dict set free $pin 1
        } else {
            dict lappend held [sta::pin_sim_logic_value $pin] $pin
        }
    }
    unset_case_analysis [get_ports $::env(FLAT_SCAN_ENABLE)]
    foreach value {0 1} {
        if {[llength [dict get $held $value]]} {
            set_case_analysis $value [dict get $held $value]
        }
    }
    lappend released $::env(FLAT_SCAN_ENABLE)
    set count [expr {[llength [dict get $held 0]] + [llength [dict get $held 1]]}]
    puts "flat timing: scan enable held at $count pins and left off [expr {[llength $released] - 1}] clock gates"
}
set report [open $out.released.rpt w]
puts $report [join $released "\n"]
close $report

# Unannotated nets that have loads
# Spare cells and unused outputs drive nothing, so only loaded nets count. Names
# are looked up exactly, since escaped flop names hold brackets. Past 2000
# drivers something larger is missing, and every one of them counts.
proc has_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        # A name that cannot be found counts as loaded
        return 1
    }
    set net [$pin net]
    if {$net eq "NULL" && [string first / $name] < 0} {
        set net [sta::find_net $name]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set pins [$net pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            set loads 1
            break
        }
    }
    $pins finish
    return $loads
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set drivers {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
        lappend drivers $name
    }
}
set report [open $out.annotation.rpt w]
puts $report $annotation
if {[llength $drivers] > 2000} {
    set loaded [llength $drivers]
} else {
    set loaded 0
    foreach name $drivers {
        if {[has_loads $name]} {
            puts $report "loaded: $name"
            incr loaded
        }
    }
}
close $report
puts "flat timing: $loaded loaded nets without parasitics"

check_setup -verbose > $out.check_setup.rpt

foreach check $::env(FLAT_CHECKS) {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out.$check.rpt
    puts [format "flat timing: %s worst slack %.1f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]

    # Timed endpoints
    # The timer also lists outputs that load nothing and clock pins with a
    # period check, and neither they nor constant pins are timed paths.
    set timed 0
    set untimed {}
    foreach pin [sta::endpoints] {
        if {[$pin is_driver] || [sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}
            || [dict exists $free $pin]} continue
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            incr timed
        } else {
            lappend untimed [get_full_name $pin]
        }
    }
    set report [open $out.$check.untimed.rpt w]
    puts $report [join [lsort $untimed] "\n"]
    close $report
    puts "flat timing: $check endpoints $timed timed [llength $untimed] without a path"
}

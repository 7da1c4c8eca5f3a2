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
}

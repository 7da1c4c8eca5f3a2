# Swap the top's flops for their scan twins

source flow/top/settings.tcl
set stage_input $build_dir/1_floorplan.odb
source flow/common/open.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# A flop without a twin would drop out of the chains, so it stops the stage
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> flop suffix]} {
        continue
    }
    if {![dict exists $scan_flop_map $flop]} {
        error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    set twin [[ord::get_db] findMaster [dict get $scan_flop_map $flop]$suffix]
    if {$twin eq "NULL"} {
        error "scan swap: no master [dict get $scan_flop_map $flop]$suffix"
    }

    # The twin has two more pins, so the flop is built again under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

write_db $build_dir/2_scan_swap.odb
write_def $build_dir/2_scan_swap.def

# Swap every flop for its scan twin

source flow/lane/settings.tcl
set stage_input $build_dir/1_floorplan.odb
source flow/common/open.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Every flop in the lane must have a twin: a flop left plain would drop out of the chains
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

    # The twin has two more pins, so the flop is built again under the same name
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    $scan_flop setLocation {*}$location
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

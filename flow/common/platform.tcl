# ASAP7 files as the installed flow ships them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeregfile_128x64.lef]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]

# Corners: SS 0.63 V 100 C for setup and hold, FF 0.77 V 0 C for hold
set corner_tags {ss SS ff FF}
# SLVT is loaded in every session that times or changes a netlist, so that repair may use it and
# every timer sees the cells it placed; the own check holds its share under the specification's 25%
set core_vts {LVT RVT SLVT}

# Flops come from the LVT library, and dont_use below keeps the RVT and SLVT ones out
proc corner_libs {corner} {
    global lib_dir corner_tags core_vts macro_libs
    set tag [dict get $corner_tags $corner]
    set libs {}
    foreach vt $core_vts {
        lappend libs \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    concat $libs $macro_libs
}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L

# Cells the platform keeps out of placement, and flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *DFFHQN*_R SDF*_R *DFFHQN*_SL SDF*_SL}

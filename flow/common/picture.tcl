# Picture of a placed DEF

source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins alone, to keep the file small
save_image -width 800 -display_option {Layers/* false} \
    -display_option {Instances/* true} $::env(PICTURE_PNG)

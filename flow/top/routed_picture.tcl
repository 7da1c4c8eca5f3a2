# Picture of the routed top with its lanes: cells and signal wires

source flow/top/settings.tcl
source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $lane_lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fillers and supply nets off, so the picture shows the logic and the signal wires
save_image -width 1200 -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)

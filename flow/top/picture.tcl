# Picture of a stage's DEF with its lanes; the power grid's also shows the straps
# Cells smaller than a few pixels are not drawn, hence the fine resolution.

source flow/top/settings.tcl
source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $lane_lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set power [expr {$::env(PICTURE_POWER) ? "true" : "false"}]
save_image -resolution 0.25 -display_option [list Nets/Power $power] -display_option [list Nets/Ground $power] \
    -display_option {Instances/* true} $::env(PICTURE_PNG)

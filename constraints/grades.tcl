# Clock periods of the speed grades, in ps. The grades differ in their periods and in nothing
# else: every budget in the constraints is a share of these or is derived from them.
#   standard  1.06 GHz: clk 943 ps, clk_ctl 1,886 ps
#   fast      1.25 GHz: clk 800 ps, clk_ctl 1,600 ps
# clk_ctl is clk divided by two at both grades.
set grade_periods {
    standard {clk 943 clk_ctl 1886}
    fast     {clk 800 clk_ctl 1600}
}

# The grade comes from the variable GCE_GRADE, set as a Tcl variable by sign-off's mode
# variables or in the environment by the flow. There is no default, so that no run can take
# the other grade's periods unnoticed.
if {[info exists ::GCE_GRADE]} {
    set grade $::GCE_GRADE
} elseif {[info exists ::env(GCE_GRADE)]} {
    set grade $::env(GCE_GRADE)
} else {
    error "GCE_GRADE is not set: name a speed grade ([join [dict keys $grade_periods] {, }])"
}
if {![dict exists $grade_periods $grade]} {
    error "GCE_GRADE '$grade' names no speed grade ([join [dict keys $grade_periods] {, }])"
}
set core_period [dict get $grade_periods $grade clk]
set control_period [dict get $grade_periods $grade clk_ctl]

# Speed grades of the core clock

# Pick the grade
# Each sign-off configuration names the grade of its modes, and the flow and the
# reports take it from the environment.
if {[info exists ::GRADE]} {
    set grade_name $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade_name $::env(GRADE)
} else {
    error "constraints: no speed grade, set GRADE to 900mhz or 1ghz"
}

# Period and port budgets of each grade, in ps
# The ports on clk scale with its period, because the neighbouring units of the
# core move to the faster clock too. The AHB-Lite ports, the fabric reset and
# the idle scan ports stay on the unchanged 400 MHz hclk or at 500 ps.
set grades {
    900mhz {core_period 1111 rename_in 440 load_in 610 training_in 550 issue_out 500 rename_ready_out 500 core_reset_in 500}
    1ghz   {core_period 1000 rename_in 396 load_in 549 training_in 495 issue_out 450 rename_ready_out 450 core_reset_in 450}
}
if {![dict exists $grades $grade_name]} {
    error "constraints: unknown speed grade '$grade_name', expected one of [dict keys $grades]"
}
set grade [dict get $grades $grade_name]

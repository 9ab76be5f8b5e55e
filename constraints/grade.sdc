# CLOCK PERIODS OF THE SPEED GRADES
# Every grade's periods stand here and nowhere else. The grade is the
# environment variable SPEED_GRADE, which the sign-off configuration of
# each grade sets in its modes and the layout flow sets for its stages; the
# delivered SDC of each grade has the periods written out.
if {![info exists ::env(SPEED_GRADE)]} {
    error "SPEED_GRADE is not set: give 115 or 135"
}
switch -- $::env(SPEED_GRADE) {
    115 {
        set clk_period  8.695
        set ctrl_period 17.39
    }
    135 {
        set clk_period  7.407
        set ctrl_period 14.814
    }
    default {
        error "SPEED_GRADE $::env(SPEED_GRADE) is not a speed grade of the block: give 115 or 135"
    }
}

# The modes of the 135 MHz speed grade. Every mode reads the same
# constraints; SPEED_GRADE selects the grade's clock periods in them.

[[mode]]
name = "func"
vars = { SPEED_GRADE = "135" }
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
vars = { SPEED_GRADE = "135" }
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
vars = { SPEED_GRADE = "135" }
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
vars = { SPEED_GRADE = "135" }
sdc = ["constraints/capture.sdc"]

# 115 MHz speed grade
# Read ahead of a level's functional constraints, this sets the grade's core
# period, from which they take every clock's period and setup uncertainty.
# The functional constraints fall back to the same period without it.
set ::grade_period 8.695

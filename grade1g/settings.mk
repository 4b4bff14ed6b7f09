# Stage settings of the 1 GHz grade
# The Makefile includes this file when the grade's folder runs the flow
# (grade1g/grade1g.mk), and every stage's content key holds it.

# Logic is mapped for the grade's core period
SYNTH_PERIOD_PS := 1000

# The core of release 1.x, so that the grade keeps its outline, pins and
# bumps; the frozen check of the grade's sign-off compares them
CORE_SIZE_UM := 158.112 194.400

# Spare cells, placed after the timing-driven global placement
PLACE_HOOK := grade1g/spares.tcl

export SYNTH_PERIOD_PS CORE_SIZE_UM PLACE_HOOK

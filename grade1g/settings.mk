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

# Hold margin of the ECO round. The release's 10 ps adds a delay cell at
# every endpoint under it and reroutes the cells' nets and their
# neighbours'. On the grade's first routed layout the worst hold in either
# mode was +7.2 ps at FF, with 36 endpoints under 10 ps, and that reroute of
# 1,450 nets stopped after 27 minutes on DRT-1231 (a scan-enable pin of an
# untouched flop left without an access point). Sign-off has read the
# flow's extraction within 3 ps on every layout, so endpoints under 5 ps
# get a delay cell here, and the Vt swap runs on the routed layout as it is
# when there are none.
ECO_HOLD_MARGIN := 5.0

export SYNTH_PERIOD_PS CORE_SIZE_UM PLACE_HOOK ECO_HOLD_MARGIN

# Stage settings of release 2.0
# The grade's settings serve unchanged: the 1.000 ns synthesis period, the
# core of release 1.x, the spare-cell plan and the 5 ps hold margin of the
# ECO round.
include grade1g/settings.mk

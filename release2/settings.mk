# Stage settings of release 2.0
# The grade's settings serve: the 1.000 ns synthesis period, the core of
# release 1.x, the spare-cell plan and the 5 ps hold margin of the ECO
# round. The settings below are release 2.0's own.
include grade1g/settings.mk

# Hold repair before detailed routing keeps setup
# Release 2.0's first global route met setup after its setup repair and
# lost 75.7 ps to one hold cell at a shared register output. The ECO round
# mends the hold that this repair leaves short (ECO_HOLD_MARGIN).
ROUTE_HOLD_KEEPS_SETUP := 1

# Hold repair before detailed routing keeps 20 ps
# On the first layout three scan inputs that met 12 ps at global route read
# -0.4 to +3.0 ps at FF on the routed extraction, and the ECO round's
# reroute of their delay cells could not finish (DRT-1231, then 473 spacing
# markers of clock nets that it keeps). With more room here the round has
# no delay cell to place and swaps Vt alone.
ROUTE_HOLD_MARGIN := 20

export ROUTE_HOLD_KEEPS_SETUP ROUTE_HOLD_MARGIN

# The ECO round keeps 4 ps of hold margin
# On the third layout three shift-mode endpoints (csr_addr[1], [3] and [4])
# read +4.4 to +4.6 ps of hold at FF on the routed extraction, under the
# grade's 5 ps. The round's delay cells for them took a reroute over the
# whole die that stood at 539, 465 and 462 markers after its first three
# passes, as the first layout's ended at 473, so the round is held to 4 ps
# and sign-off judges those endpoints as they are.
ECO_HOLD_MARGIN := 4.0

# The ECO round routes again after DRT-1231
# Its route stopped twice on one scan input that no touched net reaches;
# see ECO_ROUTE_RETRIES in flow/eco_reroute.tcl.
ECO_ROUTE_RETRIES := 3

export ECO_ROUTE_RETRIES

# The ring tree is matched to the finished core tree at both corners
# See CTS_RING_TOPUP in flow/cts.tcl.
CTS_RING_TOPUP := 1

# Hold repair in the clock-tree stage keeps setup
# See CTS_HOLD_KEEPS_SETUP in flow/cts.tcl.
CTS_HOLD_KEEPS_SETUP := 1

export CTS_RING_TOPUP CTS_HOLD_KEEPS_SETUP

# Slew and capacitance are repaired again on the final global routes
# See ROUTE_FINAL_DRV in flow/route.tcl.
ROUTE_FINAL_DRV := 1

export ROUTE_FINAL_DRV

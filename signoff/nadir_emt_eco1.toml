# Nadir-EMT ECO 1 sign-off

include = [
  "signoff/nadir_emt.limits.toml",
  "signoff/nadir_emt.power.toml",
  "signoff/nadir_emt.modes.toml",
  "signoff/nadir_emt.common.toml",
]

# The patched copy of the RTL and testbench (make eco1-src)
design = "build/eco1/src/design.json"

[vars]
layout = "build/eco1/nadir_emt"

[files]
synth = "build/eco1/synth/nadir_emt.v"
# The ECO layout after its Vt swap (eco/eco1/eco1.mk)
odb = "$layout/7_eco.odb"
gds = "$layout/7_eco.gds"

# Frozen against the layout of release 1.0
# The ECO keeps every cell of the release in its place, the pins, the
# outline and the clock tree. The fillers that its tie cells replace are not
# counted as cells.
[frozen]
start = "build/nadir_emt/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Hand-off views of the ECO layout, written by make eco1-handoff
[[rebuilt]]
committed = "views/eco1/nadir_emt.lef"
built = "build/eco1/handoff/nadir_emt.lef"

[[rebuilt]]
committed = "views/eco1/nadir_emt_*.lib"
built = "build/eco1/handoff/nadir_emt_*.lib"

[[rebuilt]]
committed = "views/eco1/nadir_emt_pins.txt"
built = "build/eco1/handoff/nadir_emt_pins.txt"

# Size of the ECO
# No cell of the release is moved or removed, at most one cell is added for
# each bank, a Vt swap may resize a few, and the route stays on the nets
# whose pins changed.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 40

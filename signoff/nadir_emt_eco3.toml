# Nadir-EMT ECO 3 sign-off at 1 GHz (release 2.0.1)

include = [
  "signoff/nadir_emt_1ghz.limits.toml",
  "signoff/nadir_emt.power.toml",
  "signoff/nadir_emt.common.toml",
]

# Release 2.0's sources with ECO 3's patches, at the grade's clock (make eco3-src)
design = "build/eco3/design.json"

[vars]
layout = "build/eco3/nadir_emt"

[files]
synth = "build/eco3/synth/nadir_emt.v"
# Release 2.0's layout with one spare gate rewired and the changed nets
# routed again (make eco3)
odb = "$layout/7_eco.odb"
gds = "$layout/7_eco.gds"

# Modes, with release 1.x's constraints at the 1.000 ns core clock
[[mode]]
name = "func"
sdc = ["build/grade1g/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade1g/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/grade1g/constraints/mbist.sdc"]

# Frozen against release 2.0's final layout
# The change is in metal alone: every cell, fill included, keeps its
# master and place, and the layers named here keep every shape.
[frozen]
start = "build/release2/nadir_emt/8_skew.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

# Hand-off views of ECO 3, written by make eco3-handoff
[[rebuilt]]
committed = "views/eco3/nadir_emt.lef"
built = "build/eco3/handoff/nadir_emt.lef"

[[rebuilt]]
committed = "views/eco3/nadir_emt_*.lib"
built = "build/eco3/handoff/nadir_emt_*.lib"

[[rebuilt]]
committed = "views/eco3/nadir_emt_pins.txt"
built = "build/eco3/handoff/nadir_emt_pins.txt"

# Size of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Power on the sustained run at TT, release 2.0's bar
[[goal]]
figure = "power_mw"
max = 34.8

# Nadir-EMT ECO 2 sign-off at 1 GHz (release 1.3)

include = [
  "signoff/nadir_emt_1ghz.limits.toml",
  "signoff/nadir_emt.power.toml",
  "signoff/nadir_emt.common.toml",
]

# The patched copy of the RTL and testbench at the grade's clock (make eco2-src)
design = "build/eco2/design.json"

[vars]
layout = "build/eco2/nadir_emt"

[files]
synth = "build/eco2/synth/nadir_emt.v"
# The grade's layout with the spare cells rewired and the changed nets
# routed again (make eco2)
odb = "$layout/7_eco.odb"
gds = "$layout/7_eco.gds"

[[mode]]
name = "func"
sdc = ["build/grade1g/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade1g/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/grade1g/constraints/mbist.sdc"]

# Frozen against the grade's final layout
# The change is in metal alone: every cell, fill included, keeps its
# master and place, and the layers named here keep every shape.
[frozen]
start = "build/grade1g/nadir_emt/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

# Hand-off views of ECO 2, written by make eco2-handoff
[[rebuilt]]
committed = "views/eco2/nadir_emt.lef"
built = "build/eco2/handoff/nadir_emt.lef"

[[rebuilt]]
committed = "views/eco2/nadir_emt_*.lib"
built = "build/eco2/handoff/nadir_emt_*.lib"

[[rebuilt]]
committed = "views/eco2/nadir_emt_pins.txt"
built = "build/eco2/handoff/nadir_emt_pins.txt"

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

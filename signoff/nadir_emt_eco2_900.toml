# Nadir-EMT ECO 2 sign-off at 900 MHz (release 1.3 on the release 1.x part)

include = [
  "signoff/nadir_emt.limits.toml",
  "signoff/nadir_emt.power.toml",
  "signoff/nadir_emt.modes.toml",
  "signoff/nadir_emt.common.toml",
]

# The patched copy of the RTL and testbench at release 1.x's clock (make eco2-src)
design = "build/eco2/design_900.json"

[vars]
layout = "build/eco2/nadir_emt"

[files]
synth = "build/eco2/synth/nadir_emt.v"
# The grade's layout with the spare cells rewired and the changed nets
# routed again (make eco2)
odb = "$layout/7_eco.odb"
gds = "$layout/7_eco.gds"

# Release 1.x's modes and constraints come with nadir_emt.modes.toml

# Frozen against the grade's final layout
# The change is in metal alone: every cell, fill included, keeps its
# master and place, and the layers named here keep every shape.
[frozen]
start = "build/grade1g/nadir_emt/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

# The hand-off views are written at 1 GHz and judged by nadir_emt_eco2.toml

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

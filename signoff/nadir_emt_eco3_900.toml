# Nadir-EMT ECO 3 sign-off at 900 MHz (release 2.0.1)

include = [
  "signoff/nadir_emt.limits.toml",
  "signoff/nadir_emt.power.toml",
  "signoff/nadir_emt.common.toml",
  "signoff/nadir_emt.modes.toml",
]

# Release 2.0's sources with ECO 3's patches at release 1.x's clock (make eco3-src)
design = "build/eco3/design_900.json"

[vars]
layout = "build/eco3/nadir_emt"

[files]
synth = "build/eco3/synth/nadir_emt.v"
# Release 2.0's layout with one spare gate rewired and the changed nets
# routed again (make eco3)
odb = "$layout/7_eco.odb"
gds = "$layout/7_eco.gds"

# Release 1.x's modes and constraints come with nadir_emt.modes.toml

# Frozen against release 2.0's final layout
# The change is in metal alone: every cell, fill included, keeps its
# master and place, and the layers named here keep every shape.
[frozen]
start = "build/release2/nadir_emt/8_skew.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

# The hand-off views are judged by nadir_emt_eco3.toml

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
max = 31.4

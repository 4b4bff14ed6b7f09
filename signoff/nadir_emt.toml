# Nadir-EMT sign-off

include = [
  "signoff/nadir_emt.limits.toml",
  "signoff/nadir_emt.power.toml",
  "signoff/nadir_emt.modes.toml",
  "signoff/nadir_emt.common.toml",
]
design = "design.json"

# The layout folder, so that a run can judge another build (-D layout=...)
[vars]
layout = "build/nadir_emt"

[files]
synth = "build/synth/nadir_emt.v"
# The ECO round's layout (flow/eco.tcl: a Vt swap on the finished layout)
odb = "$layout/7_eco.odb"
gds = "$layout/7_eco.gds"

# Hand-off views, written by make handoff from the judged layout
[[rebuilt]]
committed = "views/nadir_emt.lef"
built = "build/handoff/nadir_emt.lef"

[[rebuilt]]
committed = "views/nadir_emt_*.lib"
built = "build/handoff/nadir_emt_*.lib"

[[rebuilt]]
committed = "views/nadir_emt_pins.txt"
built = "build/handoff/nadir_emt_pins.txt"

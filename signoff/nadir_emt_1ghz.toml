# Nadir-EMT 1 GHz grade sign-off (release 1.2)

include = [
  "signoff/nadir_emt_1ghz.limits.toml",
  "signoff/nadir_emt.power.toml",
  "signoff/nadir_emt.common.toml",
]

# Release 1.1's RTL and testbench at the grade's core clock (make grade1g-src)
design = "build/grade1g/design.json"

[vars]
layout = "build/grade1g/nadir_emt"

[files]
synth = "build/grade1g/synth/nadir_emt.v"
# The grade's layout after its ECO round (make grade1g)
odb = "$layout/7_eco.odb"
gds = "$layout/7_eco.gds"

# Modes, with release 1.x's constraints at the 1.000 ns core clock
# (grade1g/derive_sdc.py)
[[mode]]
name = "func"
sdc = ["build/grade1g/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade1g/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/grade1g/constraints/mbist.sdc"]

# Frozen against the layout of release 1.1
# The grade drops into the same 64 places: its outline, pins and pin order
# are release 1.1's. Placement and the clock tree are the grade's own.
[frozen]
start = "build/eco1/nadir_emt/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Hand-off views of the grade, written by make grade1g-handoff
[[rebuilt]]
committed = "views/grade1g/nadir_emt.lef"
built = "build/grade1g/handoff/nadir_emt.lef"

[[rebuilt]]
committed = "views/grade1g/nadir_emt_*.lib"
built = "build/grade1g/handoff/nadir_emt_*.lib"

[[rebuilt]]
committed = "views/grade1g/nadir_emt_pins.txt"
built = "build/grade1g/handoff/nadir_emt_pins.txt"

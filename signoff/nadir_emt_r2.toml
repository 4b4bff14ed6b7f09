# Nadir-EMT release 2.0 sign-off at 1 GHz

include = [
  "signoff/nadir_emt_1ghz.limits.toml",
  "signoff/nadir_emt.power.toml",
  "signoff/nadir_emt.common.toml",
]

# Release 1.3's sources with release 2.0's patch, at the grade's clock
# (make r2-src)
design = "build/release2/design.json"

[vars]
layout = "build/release2/nadir_emt"

[files]
synth = "build/release2/synth/nadir_emt.v"
# Release 2.0's own layout after its ECO round and its port clock skew ECO (make r2-skew)
odb = "$layout/8_skew.odb"
gds = "$layout/8_skew.gds"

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

# Frozen against release 1.3's final layout
# Release 2.0 drops into the same 64 places on both parts. Placement, the
# clock tree and every mask are its own.
[frozen]
start = "build/eco2/nadir_emt/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Hand-off views, written by make r2-handoff
[[rebuilt]]
committed = "views/r2/nadir_emt.lef"
built = "build/release2/handoff/nadir_emt.lef"

[[rebuilt]]
committed = "views/r2/nadir_emt_*.lib"
built = "build/release2/handoff/nadir_emt_*.lib"

[[rebuilt]]
committed = "views/r2/nadir_emt_pins.txt"
built = "build/release2/handoff/nadir_emt_pins.txt"

# Power on the sustained run at TT, 15% below release 1.3's 41.0 mW
[[goal]]
figure = "power_mw"
max = 34.8

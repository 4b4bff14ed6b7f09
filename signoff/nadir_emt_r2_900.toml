# Nadir-EMT release 2.0 sign-off at 900 MHz

include = [
  "signoff/nadir_emt.limits.toml",
  "signoff/nadir_emt.power.toml",
  "signoff/nadir_emt.modes.toml",
  "signoff/nadir_emt.common.toml",
]

# Release 2.0's sources at release 1.x's clock (make r2-src)
design = "build/release2/design_900.json"

[vars]
layout = "build/release2/nadir_emt"

[files]
synth = "build/release2/synth/nadir_emt.v"
# The one layout of release 2.0, closed at 1 GHz and its port clock skew ECO (make r2-skew)
odb = "$layout/8_skew.odb"
gds = "$layout/8_skew.gds"

# Release 1.x's modes and constraints come with nadir_emt.modes.toml

# Frozen against release 1.3's final layout
[frozen]
start = "build/eco2/nadir_emt/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# The hand-off views are judged by nadir_emt_r2.toml

# Power on the sustained run at TT, 15% below release 1.3's 37.0 mW
[[goal]]
figure = "power_mw"
max = 31.4

# Nadir-EMT sign-off settings of every release and grade
# The modes and their constraints are in nadir_emt.modes.toml for release
# 1.x and in nadir_emt_1ghz.toml for the 1 GHz grade.

# Shift budgets on the scan clock, for the scan ports and the idle data ports
[[timing.port]]
name = ["scan_*", "key_*", "cmd_*", "result_*", "status_*", "ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SRAM macros with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/sram_fault_pkg.sv", "sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/sram_fault_pkg.sv", "sim/fakeregfile_128x64.sv"]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin is sampled by its own two-flop synchronizer and used as a synchronous reset"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.request$*", "u_ring_crossing.acknowledge$*", "u_ring_crossing.core_reset_flag$*"]
reason = "four-phase request and acknowledge of a ring access, and the core reset flag seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["acc_write$*", "acc_addr*", "acc_wdata*", "u_ring_crossing.read_*_hold*"]
reason = "the access and its answer are held stable while the request or the acknowledge is high, and captured behind gates enabled by the synchronized handshake"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL has scan_out tied low and scan_in unread"

[[allow]]
what = "unread_input"
names = ["cmd_entry[120]", "cmd_entry[121]", "cmd_entry[122]", "cmd_entry[123]", "cmd_entry[124]", "cmd_entry[125]", "cmd_entry[126]", "cmd_entry[127]"]
reason = "bits 127 to 120 of a command entry are reserved and ignored"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch holds the chain where it passes from the ring clock tree to the core clock tree"

# Power
# The bump feed points are in nadir_emt.power.toml, written from the grid
# stage, and the window is the steady part of the sustained run
[power]
mode = "func"
workload = "test=sustained"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

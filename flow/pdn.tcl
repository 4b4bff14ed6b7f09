# Nadir-EMT power grid

set flow_dir [file dirname [info script]]
set out_dir build/nadir_emt
if {[info exists ::env(PNR_DIR)]} {
  set out_dir $::env(PNR_DIR)
}

read_db $out_dir/1_floorplan.odb
source $flow_dir/platform.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the keep-out
# It is the floorplan's one hard placement blockage.
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  error "the floorplan has no keep-out blockage"
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# M5 straps run over the macros too and meet their M4 supply pins. M7 is a
# signal layer, so its straps are sparse and only carry M6 up to the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.608 -pitch 21.6 -offset 2.0

# Build the mesh under the bumps
# Each net's straps repeat six times a bump pitch (8.333 um), VDD and VSS
# interleaved. With the pattern anchored 2.083 um east and north of a bump,
# every 16 um pad covers two straps of its own net on M9, and two on M8,
# whichever rail the pad is.
set bump_pitch 50.0
set mesh_pitch [expr {$bump_pitch / 6.0}]
set mesh_width 1.6
set mesh_spacing [expr {floor(($mesh_pitch / 2.0 - $mesh_width) * 1000.0) / 1000.0}]
set anchor_x [expr {([$keepout xMin] + [$keepout xMax]) / 2.0 / $dbu}]
set anchor_y [expr {([$keepout yMin] + [$keepout yMax]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m9_offset [format %.3f [expr {fmod($anchor_x + $mesh_pitch / 4.0 - $core_left, $mesh_pitch)}]]
set m8_offset [format %.3f [expr {fmod($anchor_y + $mesh_pitch / 4.0 - $core_bottom, $mesh_pitch)}]]
set mesh_pitch [format %.3f $mesh_pitch]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER

# Join the layers
# pdngen's default via arrays break the cut spacing above M6: V6 and V7
# need 45 nm between cuts and V8 needs a wider pitch for the GDS check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the bank supply pins
define_pdn_grid -name banks -macro -cells {fakeram_256x128} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

# Reach the queue supply pins
# The queue draws 5 mW on an eighth of a bank's area, so the core straps
# alone left its pins the worst point of both rails. Its own grid has four
# times the M5 straps and two M7 straps of each net, which gives it more
# strap per milliwatt than a bank at both levels.
define_pdn_grid -name queue -macro -cells {fakeregfile_128x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid queue -layer M7 -width 0.544 -spacing 0.608 -pitch 4.32 -offset 1.0
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue -layers {M7 M8} -cut_pitch 0.078

# Straps that straddle a macro's edge meet the ends of its M4 pins, where
# no via fits. PDN-0110 reports each of them, and the straps fully over the
# macro make the connection.
suppress_message PDN 110
pdngen

# Hold the keep-out free of supply wires
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] &&
          [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
        error "$net_name wire at ([$box xMin] [$box yMin]) enters the keep-out"
      }
    }
  }
}

# Check the grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Lay out the bumps
# The bumps form a 50 um checkerboard anchored on a VDD bump over the
# keep-out centre. That bump feeds the monitor and is left out.
set bumps {}
for {set column 0} {$anchor_x - $column * $bump_pitch > 0} {incr column} {
  for {set row 0} {$anchor_y - $row * $bump_pitch > 0} {incr row} {
    if {$column == 0 && $row == 0} {
      continue
    }
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net_name [expr {$anchor_x - $column * $bump_pitch}] [expr {$anchor_y - $row * $bump_pitch}]]
  }
}

# Feed each bump on its M9 straps
# Sign-off takes the feed points under a 16 um pad: five points along each
# strap of the bump's net that lies wholly under the pad.
set pad_half 8.0
set m9 [[ord::get_db_tech] findLayer M9]
set sources {}
set bump_file [open $out_dir/bumps.tsv w]
puts $bump_file "net\tx_um\ty_um\tsources"
foreach bump $bumps {
  lassign $bump net_name bump_x bump_y
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m9 || [$box isVia]} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($strap_x - $bump_x) > $pad_half - 0.8} {
        continue
      }
      foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
        set point_y [expr {$bump_y + $offset}]
        if {$point_y * $dbu > [$box yMin] && $point_y * $dbu < [$box yMax]} {
          lappend points [list $strap_x $point_y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no $net_name strap under the bump at ($bump_x, $bump_y)"
  }
  foreach point $points {
    dict lappend sources $net_name [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $bump_file [format "%s\t%.3f\t%.3f\t%d" $net_name $bump_x $bump_y [llength $points]]
  puts [format "PDN: %s bump at (%.3f, %.3f) um, %d feed points" $net_name $bump_x $bump_y [llength $points]]
}
close $bump_file

# Write the feed points for sign-off
set source_file [open $out_dir/power_sources.toml w]
puts $source_file "# Bump feed points on M9 for the \[power\] table, written by flow/pdn.tcl"
foreach net_name {VDD VSS} {
  puts $source_file "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "]\n\]"
}
close $source_file

# Write the checkpoint
write_db $out_dir/2_pdn.odb
puts "PDN: wrote $out_dir/2_pdn.odb, $out_dir/bumps.tsv and $out_dir/power_sources.toml"

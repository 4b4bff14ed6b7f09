# Nadir-EMT floorplan

set flow_dir [file dirname [info script]]
set netlist build/synth/nadir_emt.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set out_dir build/nadir_emt
if {[info exists ::env(PNR_DIR)]} {
  set out_dir $::env(PNR_DIR)
}
file mkdir $out_dir

# Read the netlist
source $flow_dir/platform.tcl
read_verilog $netlist
link_design nadir_emt
source $flow_dir/platform.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in the scan flops
source $flow_dir/scan_swap.tcl

# Sort macros and cells
set banks {}
set queue {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  switch [$master getName] {
    fakeram_256x128 {
      if {![regexp {([0-9]+)} [$inst getName] -> bank]} {
        error "no bank number in [$inst getName]"
      }
      lappend banks [list $bank $inst]
    }
    fakeregfile_128x64 {
      lappend queue $inst
    }
    default {
      error "unexpected macro [$inst getName] ([$master getName])"
    }
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $queue] != 1 || [join [lmap entry $banks {lindex $entry 0}]] ne "0 1 2 3 4 5 6 7"} {
  error "expected banks 0 to 7 and one queue macro, found [llength $banks] banks and [llength $queue] queues"
}
set queue [lindex $queue 0]

# Size the core
# The standard cells are planned at 15% above the scan netlist: about 8% for
# repair buffers and upsizing, 4% for hold buffers at the macro inputs, 2%
# for the clock tree and 1% for taps and lockup latches.
set utilization 0.53
set growth 1.15
set margin 1.08
set keepout_size 24.0
set planned_cells [expr {$cell_area * $growth}]
set free_area [expr {($planned_cells + $macro_area) / $utilization}]
set keepout_in_core [expr {($keepout_size - $margin) ** 2}]
set core_area [expr {$free_area + $keepout_in_core}]

# Shape the core
# The core is made as tall as the two bank rows and a middle band of 28 um,
# but no taller than 1.25 times its width and no wider than it is tall.
# Widths are snapped to 0.432 um (8 sites, 9 M5 tracks) and heights to
# 2.16 um (4 row pairs, 45 M4 tracks).
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set band_target 28.0
set x_grid 0.432
set y_grid 2.16
set wanted_height [expr {max(sqrt($core_area), 2 * $bank_height + $band_target)}]
set highest [expr {floor(sqrt($core_area * 1.25) / $y_grid) * $y_grid}]
set core_height [expr {min(ceil($wanted_height / $y_grid) * $y_grid, $highest)}]
set core_width [expr {ceil($core_area / $core_height / $x_grid) * $x_grid}]
# A grade that replaces the block in place keeps the release's core, given
# in CORE_SIZE_UM as width and height, whatever its own netlist's area.
if {[info exists ::env(CORE_SIZE_UM)]} {
  lassign $::env(CORE_SIZE_UM) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_bottom [expr {$die_height - $keepout_size}]
set free_core [expr {$core_width * $core_height - $keepout_in_core}]

if {$core_height / $core_width > 1.25 || $core_width / $core_height > 1.25} {
  error [format "aspect %.3f is beyond 1.25" [expr {$core_height / $core_width}]]
}

puts [format "Floorplan: synthesized cells %.1f um2, after scan swap %.1f um2, planned %.1f um2" \
  [expr {$cell_area - $scan_area_added}] $cell_area $planned_cells]
puts [format "Floorplan: macros %.1f um2, keep-out in core %.1f um2" $macro_area $keepout_in_core]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
  $die_width $die_height $core_width $core_height [expr {$core_height / $core_width}]]
puts [format "Floorplan: planned utilization outside the keep-out %.1f%%" \
  [expr {100.0 * ($planned_cells + $macro_area) / $free_core}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the banks
# Each table is two facing pairs. The left bank of a pair is mirrored about
# Y so that its pins on the macro's left edge face the right bank across a
# channel that holds both bank slices. The north row is also mirrored about
# X, which brings the address, control and clock pins at the top of the
# macro down to the middle band, where the hash and the row keys are.
set channel 14.04
set pair_gap 1.08
set row_pitch 0.27
set north_y [expr {$core_bottom + floor(($core_height - $bank_height) / $row_pitch) * $row_pitch}]
set south_y $core_bottom
set band_height [expr {$north_y - $south_y - $bank_height}]
set bank_x {}
set x $core_left
foreach pair {0 1} {
  lappend bank_x $x [expr {$x + $bank_width + $channel}]
  set x [expr {$x + 2 * $bank_width + $channel + $pair_gap}]
}
set table_right [expr {$x - $pair_gap}]

foreach entry $banks {
  lassign $entry bank inst
  set x [lindex $bank_x [expr {$bank % 4}]]
  set left [expr {$bank % 2 == 0}]
  if {$bank < 4} {
    set y $north_y
    set orientation [expr {$left ? "R180" : "MX"}]
  } else {
    set y $south_y
    set orientation [expr {$left ? "MY" : "R0"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Place the queue macro
# It stands back to back with bank 7 on the south edge, mirrored so that
# its pins face east toward the engine.
set queue_x [expr {$table_right + $pair_gap}]
place_macro -macro_name [$queue getName] -location [list $queue_x $south_y] -orientation MY
$queue setPlacementStatus FIRM
set queue_right [expr {$queue_x + [[$queue getMaster] getWidth] / double($dbu)}]

puts [format "Floorplan: tables end at x = %.2f um, middle band %.2f um high, queue ends at x = %.2f um" \
  $table_right $band_height $queue_right]
if {$band_height < 16.0} {
  error [format "middle band of %.2f um is too low for the lookup path" $band_height]
}

# Block the monitor keep-out
# The monitor owns the northeast corner on every layer, the power mesh
# included, so the corner gets a hard placement blockage and an
# obstruction on each routing and cut layer.
set keepout [list $keepout_left $keepout_bottom $die_width $die_height]
create_blockage -region $keepout
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
  }
}

# Cut the rows short of the keep-out
set keepout_left_dbu [lindex $keepout_dbu 0]
set keepout_bottom_dbu [lindex $keepout_dbu 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom_dbu || [$box xMax] <= $keepout_left_dbu} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orientation [$row getOrient]
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_left_dbu - $x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites [$site getWidth]
}

# Insert taps
# tapcell cuts the rows 2 um short of every macro, which is the macros' halo.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2.0 -halo_width_y 2.0

# Place the pins
# Bus bits run in bit order along their side, west and east pins on M4 and
# south and north pins on M5, as the kit's pin placer prefers.
suppress_message PPL 70

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_side {side from to pins} {
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  set step [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      west {
        set location [list 0 $along]
        set size {0.192 0.024}
      }
      east {
        set location [list $::die_width $along]
        set size {0.192 0.024}
      }
      south {
        set location [list $along 0]
        set size {0.024 0.192}
      }
      north {
        set location [list $along $::die_height]
        set size {0.024 0.192}
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set band_bottom [expr {$south_y + $bank_height + 2.0}]
set band_top [expr {$north_y - 2.0}]
# The clock and reset enter at the middle of the west edge, inside the key bus.
set key_pins [ports key_data*]
set half [expr {[llength $key_pins] / 2}]
place_side west $band_bottom $band_top [concat \
  [lrange $key_pins 0 [expr {$half - 1}]] \
  [ports key_valid core_clk core_rst_n] \
  [lrange $key_pins $half end]]
place_side east $band_bottom $band_top [ports result_valid result_hit result_error result_action*]

# The command pins sit east of the queue macro, above the engine, and the
# scan pins follow them to the east.
set south_pins [ports cmd_valid cmd_opcode* cmd_entry* cmd_ready status_valid status_code*]
set scan_pins [ports scan_en scan_in* scan_out*]
set south_from [expr {$queue_right + 2.0}]
set south_to [expr {$core_right - 2.0}]
set south_split [expr {$south_from + ($south_to - $south_from) * [llength $south_pins] / \
  double([llength $south_pins] + [llength $scan_pins])}]
place_side south $south_from $south_split $south_pins
place_side south $south_split $south_to $scan_pins

place_side north [expr {$table_right + 2.0}] [expr {$keepout_left - 2.0}] \
  [ports ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no side"
  }
}

# Write the checkpoint
write_db $out_dir/1_floorplan.odb
save_image -resolution 0.25 $out_dir/1_floorplan.png
puts "Floorplan: wrote $out_dir/1_floorplan.odb and $out_dir/1_floorplan.png"

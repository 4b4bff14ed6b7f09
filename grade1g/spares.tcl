# Spare cells of the 1 GHz grade
#
# flow/place.tcl sources this file (PLACE_HOOK) after the timing-driven
# global placement and after the scan chains are stitched, so no spare
# joins a chain. A group of spare gates stands at each point of a square
# grid over the standard-cell area; points on or beside a macro or the
# keep-out are left out. Every input of a group is tied low by the
# group's own tie cell, every output is left open, and the cells and tie
# nets are dont_touch, so that neither repair nor the tie fanout repair
# changes them. Legalization then puts each group's cells in the rows
# around its point. The specification's floorplan section gives the mix,
# the pitch and the reasons.

set spare_pitch_um 20.0
set spare_clearance_um 2.0
set spare_mix {
  INVx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  HB1xp67_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_supplies [dict create POWER [$spare_block findNet VDD] GROUND [$spare_block findNet VSS]]
dict for {type net} $spare_supplies {
  if {$net eq "NULL"} {
    error "spares: no $type net"
  }
}

# Connect a spare's supply pins before the dont_touch flag is set. On the
# grade's first layout global_connect, run after the flag, left every
# spare's supply pins open, and sign-off's grid check failed on them.
proc spare_supply {inst supplies} {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {[dict exists $supplies $type]} {
      $iterm connect [dict get $supplies $type]
    }
  }
}
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

# Areas that hold no group: macros and blockages, grown by the clearance
set spare_clear [expr {round($spare_clearance_um * $spare_dbu)}]
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_point_free {x y keepouts clear} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $clear && $x <= $x1 + $clear && $y >= $y0 - $clear && $y <= $y1 + $clear} {
      return 0
    }
  }
  return 1
}

# Grid points, half a pitch in from the core's edge
set spare_pitch [expr {round($spare_pitch_um * $spare_dbu)}]
set spare_points {}
for {set y [expr {[$spare_core yMin] + $spare_pitch / 2}]} {$y < [$spare_core yMax]} {incr y $spare_pitch} {
  for {set x [expr {[$spare_core xMin] + $spare_pitch / 2}]} {$x < [$spare_core xMax]} {incr x $spare_pitch} {
    if {[spare_point_free $x $y $spare_keepouts $spare_clear]} {
      lappend spare_points [list $x $y]
    }
  }
}
if {[llength $spare_points] == 0} {
  error "spares: no grid point is free of the macros and the keep-out"
}

# Create the groups
set spare_count 0
set spare_area 0.0
set spare_report [open $out_dir/spares.tsv w]
puts $spare_report "group\tx_um\ty_um\tcells"
set group 0
foreach point $spare_points {
  lassign $point x y
  set tie [odb::dbInst_create $spare_block [$spare_db findMaster $spare_tie] spare_${group}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $spare_block spare_${group}_low]
  [$tie findITerm L] connect $net
  spare_supply $tie $spare_supplies
  $tie setDoNotTouch 1
  set offset 0
  set names {}
  foreach {master_name copies} $spare_mix {
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      set name spare_${group}_[regsub {_ASAP7_75t_L$} $master_name {}]_$copy
      set inst [odb::dbInst_create $spare_block $master $name]
      incr offset [$master getWidth]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      spare_supply $inst $spare_supplies
      $inst setDoNotTouch 1
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
      incr spare_count
      lappend names $name
    }
  }
  $net setDoNotTouch 1
  puts $spare_report [format "%d\t%.2f\t%.2f\t%s" $group [expr {$x / double($spare_dbu)}] \
    [expr {$y / double($spare_dbu)}] [llength $names]]
  incr group
}
close $spare_report

# Every spare's supply pins on the grid's nets, counted
set spare_open 0
foreach inst [$spare_block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr spare_open
    }
  }
}
if {$spare_open > 0} {
  error "spares: $spare_open supply pins of spare cells are not connected"
}

puts [format "Spares: %d groups at a %.0f um pitch, %d gates and %d tie cells, %.1f um2" \
  $group $spare_pitch_um $spare_count $group $spare_area]

# Routing of changed nets with every other net held

# The detailed router builds a worker for every 7 x 7 gcell tile of the die
# in each pass, and skips a tile only when no regular net runs in it. On a
# routed block every tile holds one, so each pass walks the whole die. Every
# routed net that an ECO leaves alone is therefore held for the route: its
# shapes are copied into special wires, which the router reads as fixed
# metal, while its own wire and guides are set aside and put back after.
# The router then works only where the changed nets run, and no other net
# can change. The calling script defines note.

# Return the regular nets with two or more pins and no wire
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Copy one net's wire into a special wire of the same shapes
# Segments and vias come from the path iterator. Patches (RECT) are not
# returned by it, so they are read from the wire's opcodes: a RECT (14)
# gives its corners relative to the last X (4) and Y (5) of the path (0),
# whose operand is the layer id.
proc copy_wire_to_special {net layers} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set count 0

  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point x] [$point y] COREWIRE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
      incr count
    }
  }
  odb::delete_dbWirePathItr $path_itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  set length [$wire length]
  set layer NULL
  set x 0
  set y 0
  for {set index 0} {$index < $length} {incr index} {
    set code [expr {[$wire getOpcode $index] & 31}]
    set data [$wire getData $index]
    switch -- $code {
      0 {set layer [dict get $layers $data]}
      4 {set x $data}
      5 {set y $data}
      14 {
        set corners [list $data]
        for {set operand 1} {$operand <= 3} {incr operand} {
          lappend corners [$wire getData [expr {$index + $operand}]]
        }
        lassign $corners left bottom right top
        odb::dbSBox_create $special $layer [expr {$x + $left}] [expr {$y + $bottom}] \
          [expr {$x + $right}] [expr {$y + $top}] COREWIRE
        incr count
        incr index 3
      }
    }
  }
  return $count
}

# Hold every routed net that is not to be routed
# Their wires and guides are set aside for the route. The router stops with
# DRT-0218 on a guide of a special net, and when it writes its result it
# destroys the wire of every net that has one and writes back only the nets
# that it routed.
proc hold_routed_nets {block routed_nets} {
  set layers {}
  foreach layer [[$block getTech] getLayers] {
    dict set layers [$layer getId] $layer
  }
  set free {}
  foreach net $routed_nets {
    dict set free [$net getName] 1
  }

  set held {}
  set shapes 0
  set start [clock milliseconds]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    incr shapes [copy_wire_to_special $net $layers]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    set wire [$net getWire]
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  note "[llength $held] routed nets held as special wires ($shapes shapes) in [format %.1f $seconds] s"
  return $held
}

# Give the held nets back their own wires and guides
proc release_held_nets {held} {
  set start [clock milliseconds]
  foreach entry $held {
    lassign $entry net wire guides
    $net destroySWires
    $net clearSpecial
    odb::dbWire_attach $wire $net
    foreach guide $guides {
      lassign $guide layer via_layer left bottom right top congested jumper connected
      set box [odb::new_Rect $left $bottom $right $top]
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
      odb::delete_Rect $box
    }
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  note "[llength $held] held nets released in [format %.1f $seconds] s"
}

# Route the changed nets with every other net held
# Pin access comes from the database, as stored by finish_global_route. A
# marker that remains names its nets, and the held ones among them are
# listed so that the next run can route them too.
proc route_changed_nets {block routed_nets drc_file} {
  set held [hold_routed_nets $block $routed_nets]
  detailed_route -no_pin_access -output_drc $drc_file -droute_end_iter 20 -verbose 1
  release_held_nets $held

  set violations 0
  set held_sources {}
  if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set report [read $channel]
    close $channel
    set violations [regexp -all -line {^violation type:} $report]
    set free [lmap net $routed_nets {$net getName}]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni $free && $name ni {VDD VSS}} {
          dict set held_sources $name 1
        }
      }
    }
  }
  note "$violations violations after detailed routing"
  if {[dict size $held_sources] > 0} {
    note "held nets in the markers: [join [dict keys $held_sources]]"
  }
  return $violations
}

# Nadir-EMT ECO 1 netlist and placement

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set start_db build/nadir_emt/7_eco.odb
if {[info exists ::env(ECO1_START)]} {
  set start_db $::env(ECO1_START)
}
set out_dir build/eco1/nadir_emt
if {[info exists ::env(ECO1_OUT)]} {
  set out_dir $::env(ECO1_OUT)
}
set stage 8_0_eco1_netlist
file mkdir $out_dir
set run_start [clock seconds]

proc note {text} {
  puts "eco1_netlist: $text"
}

proc stop {text} {
  error "eco1_netlist: $text"
}

read_db $start_db
source $flow_dir/platform.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "read $start_db"

# Open an incremental global route
# The layers and reserves are those of the route stage, so that the guides
# of the changed nets follow the same rules as the release's.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.30 M5 0.25 M6 0.15 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Record the release placement
set start_locations {}
foreach inst [$block getInsts] {
  dict set start_locations [$inst getName] [$inst getLocation]
}
set fillers {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
set spacers [concat $fillers [lsearch -all -inline $fill_cells DECAP*]]

# Names without the escapes that the database keeps in front of brackets
proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

proc micron {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Return the one register that a pattern names
proc find_register {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    stop "$pattern matches [llength $cells] cells, not one"
  }
  return [sta::sta_to_db_inst $cells]
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }]
}

proc pin_key {iterm} {
  return "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Cell functions
# Each output's Liberty function becomes a Tcl expression over variables
# named pin_<input>. Liberty binds ^ tighter than AND and OR, as != does
# in Tcl.
proc output_function {driver} {
  global function_cache
  set master [[$driver getInst] getMaster]
  set key [$master getName]/[[$driver getMTerm] getName]
  if {[info exists function_cache($key)]} {
    return $function_cache($key)
  }
  set expression ""
  if {![$master isSequential] && ![$master isBlock]} {
    set port [lindex [get_lib_pins -quiet */$key] 0]
    if {$port ne ""} {
      foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|\S} [$port function]] {
        switch -regexp -- $token {
          {^[A-Za-z_]} { append expression "\$pin_$token" }
          {^[01]$} { append expression $token }
          {^[*&]$} { append expression " && " }
          {^[+|]$} { append expression " || " }
          {^\^$} { append expression " != " }
          {^[!()]$} { append expression $token }
          default { stop "cannot read the function of $key" }
        }
      }
    }
  }
  set function_cache($key) $expression
  return $expression
}

proc evaluate {expression values} {
  dict for {pin value} $values {
    set pin_$pin $value
  }
  return [expr "($expression) ? 1 : 0"]
}

proc combinational {driver} {
  return [expr {$driver ne "NULL" && [output_function $driver] ne ""}]
}

# Return c when a gate computes the XOR of all its inputs and c, else -1
proc xor_constant {driver} {
  set pins [lmap iterm [input_iterms [$driver getInst]] {[$iterm getMTerm] getName}]
  set count [llength $pins]
  if {![combinational $driver] || $count == 0 || $count > 3} {
    return -1
  }
  set expression [output_function $driver]
  set constant -1
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set values {}
    set ones 0
    for {set bit 0} {$bit < $count} {incr bit} {
      set value [expr {($code >> $bit) & 1}]
      dict set values [lindex $pins $bit] $value
      incr ones $value
    }
    set result [expr {[evaluate $expression $values] ^ ($ones & 1)}]
    if {$constant < 0} {
      set constant $result
    } elseif {$result != $constant} {
      return -1
    }
  }
  return $constant
}

# Follow a net back through buffers to the net that feeds them
proc buffered_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [input_iterms [$driver getInst]]] != 1 || [xor_constant $driver] != 0} {
      return $net
    }
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
  }
}

# Return the load pins of a net and of the buffers that it drives
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [lindex [lmap other [$inst getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set other
    }] 0]
    if {$output ne "" && [llength [input_iterms $inst]] == 1 && [xor_constant $output] == 0} {
      lappend loads {*}[buffered_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return {bits constant} when a net is the XOR of SRAM output bits and a
# constant, through XOR, XNOR, buffer and inverter cells alone, else {}
proc parity_support {net {depth 0}} {
  global parity_cache
  set name [$net getName]
  if {[info exists parity_cache($name)]} {
    return $parity_cache($name)
  }
  set result {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    set result [list [list [pin_key $driver]] 0]
  } elseif {$driver ne "NULL" && $depth < 12} {
    set constant [xor_constant $driver]
    if {$constant >= 0} {
      set bits {}
      foreach iterm [input_iterms [$driver getInst]] {
        set support [parity_support [$iterm getNet] [expr {$depth + 1}]]
        if {$support eq ""} {
          set bits {}
          break
        }
        lappend bits {*}[lindex $support 0]
        set constant [expr {$constant ^ [lindex $support 1]}]
      }
      if {[llength $bits] > 0 && [llength [lsort -unique $bits]] == [llength $bits]} {
        set result [list $bits $constant]
      }
    }
  }
  set parity_cache($name) $result
  return $result
}

# Sort the cone of a D pin into parity leaves, the gates that combine them,
# the pins of those gates that the rest of the logic drives, and those that
# tie cells hold
proc classify {net depth} {
  global cone
  set name [$net getName]
  set support [parity_support $net]
  if {$support ne ""} {
    dict set cone leaves $name $support
    return leaf
  }
  set driver [$net getFirstOutput]
  if {$depth >= 3 || ![combinational $driver]} {
    return side
  }
  set children {}
  foreach iterm [input_iterms [$driver getInst]] {
    lappend children $iterm [classify [$iterm getNet] [expr {$depth + 1}]]
  }
  if {"leaf" ni [dict values $children] && "gate" ni [dict values $children]} {
    return side
  }
  dict set cone gates $name $driver
  foreach {iterm kind} $children {
    set source [[$iterm getNet] getFirstOutput]
    if {$kind eq "side" && [combinational $source] && [llength [input_iterms [$source getInst]]] == 0} {
      dict set cone fixed [pin_key $iterm] [evaluate [output_function $source] {}]
    } elseif {$kind eq "side"} {
      dict set cone side [pin_key $iterm] $iterm
    }
  }
  return gate
}

# Value of a net in the cone for given leaf and side-pin values
proc cone_value {net values} {
  global cone
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [dict get $cone gates $name]
  set inputs {}
  foreach iterm [input_iterms [$driver getInst]] {
    set key [pin_key $iterm]
    if {[dict exists $values $key]} {
      dict set inputs [[$iterm getMTerm] getName] [dict get $values $key]
    } else {
      dict set inputs [[$iterm getMTerm] getName] [cone_value [$iterm getNet] $values]
    }
  }
  return [evaluate [output_function $driver] $inputs]
}

# Check that a net equals word_odd for every leaf value and every value of
# the side pins that are not tied
proc equals_word_odd {net tied} {
  global cone
  set leaves [dict keys [dict get $cone leaves]]
  set offset 0
  foreach support [dict values [dict get $cone leaves]] {
    set offset [expr {$offset ^ [lindex $support 1]}]
  }
  set free [lmap key [dict keys [dict get $cone side]] {
    if {[dict exists $tied $key]} {
      continue
    }
    set key
  }]
  set variables [concat $leaves $free]
  set count [llength $variables]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set values [dict merge [dict get $cone fixed] $tied]
    set expected $offset
    for {set bit 0} {$bit < $count} {incr bit} {
      set value [expr {($code >> $bit) & 1}]
      dict set values [lindex $variables $bit] $value
      if {$bit < [llength $leaves]} {
        set expected [expr {$expected ^ $value}]
      }
    }
    if {[cone_value $net $values] != $expected} {
      return 0
    }
  }
  return 1
}

# Every subset of a list, smallest first
proc subsets {items} {
  set result {{}}
  foreach item $items {
    foreach subset $result {
      lappend result [concat $subset [list $item]]
    }
  }
  return [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $result]
}

set touched {}
set added {}
set removed {}
set reconnected {}

proc reconnect {iterm net} {
  global touched reconnected
  set old [$iterm getNet]
  dict set touched [$old getName] 1
  dict set touched [$net getName] 1
  lappend reconnected [list [pin_key $iterm] [plain $old] [plain $net]]
  $iterm disconnect
  $iterm connect $net
}

proc output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return $mterm
    }
  }
  stop "[$master getName] has no output"
}

# Find the eight parity_error registers
set banks {}
foreach cell [get_cells -quiet {g_bank[*].u_slice.parity_error$*}] {
  set register [sta::sta_to_db_inst $cell]
  if {![regexp {^g_bank\[(\d+)\]\.u_slice\.parity_error\$} [plain $register] -> bank]} {
    stop "cannot read the bank of [plain $register]"
  }
  dict set banks $bank $register
}
if {[dict size $banks] != 8} {
  stop "found [dict size $banks] parity_error registers, not 8"
}
set banks [lsort -integer -stride 2 -index 0 $banks]

# Load word_odd into each parity_error register
# The parity tree is found from the SRAM outputs up. The register loads a
# net that already equals word_odd where one exists; otherwise the pins
# that bring the key match into the gates after the tree are tied, the
# fewest first.
foreach {bank register} $banks {
  set d_pin [$register findITerm D]
  set d_net [$d_pin getNet]
  set cone {leaves {} gates {} side {} fixed {}}
  if {[classify $d_net 0] ne "gate"} {
    stop "bank $bank: no gate joins the parity tree before [plain $register]/D"
  }

  set bits {}
  foreach {name support} [dict get $cone leaves] {
    lappend bits {*}[lindex $support 0]
    note [format "bank %d: parity leaf %s (%s) covers %d SRAM bits" $bank [plain [$block findNet $name]] \
      [[[[[$block findNet $name] getFirstOutput] getInst] getMaster] getName] [llength [lindex $support 0]]]
  }
  set macros [lsort -unique [lmap bit $bits {file dirname $bit}]]
  if {[llength $macros] != 1 || [string first "g_bank\[$bank\]." [lindex $macros 0]] != 0} {
    stop "bank $bank: the parity leaves come from $macros"
  }
  set ram [$block findInst [string map {[ \\[ ] \\]} [lindex $macros 0]]]
  set outputs [llength [lsearch -all [lmap mterm [[$ram getMaster] getMTerms] {$mterm getIoType}] OUTPUT]]
  if {[llength [lsort -unique $bits]] != $outputs || [llength $bits] != $outputs} {
    stop "bank $bank: the parity leaves cover [llength $bits] of $outputs SRAM outputs"
  }
  foreach {name driver} [dict get $cone gates] {
    set pins [lmap iterm [input_iterms [$driver getInst]] {
      format "%s=%s" [[$iterm getMTerm] getName] [plain [$iterm getNet]]
    }]
    note "bank $bank: gate [plain [$driver getInst]] ([[[$driver getInst] getMaster] getName]) [join $pins { }] -> [plain [$driver getNet]]"
  }
  set side [dict keys [dict get $cone side]]
  note "bank $bank: key-side pins [expr {[llength $side] ? [join $side {, }] : {none}}]"
  dict for {key value} [dict get $cone fixed] {
    note "bank $bank: $key held at $value by a tie cell"
  }

  if {[equals_word_odd $d_net {}]} {
    stop "bank $bank: [plain $register] already loads word_odd"
  }

  set existing ""
  foreach name [concat [dict keys [dict get $cone leaves]] [dict keys [dict get $cone gates]]] {
    if {$name ne [$d_net getName] && [equals_word_odd [$block findNet $name] {}]} {
      set existing [$block findNet $name]
      break
    }
  }
  if {$existing ne ""} {
    note "bank $bank: [plain $existing] equals word_odd, so [plain $register]/D moves to it"
    reconnect $d_pin $existing
    continue
  }

  if {[dict size [dict get $cone side]] > 6} {
    stop "bank $bank: [dict size [dict get $cone side]] key-side pins are too many to try"
  }
  set choice ""
  foreach subset [lrange [subsets [dict keys [dict get $cone side]]] 1 end] {
    for {set code 0} {$code < (1 << [llength $subset])} {incr code} {
      set tied {}
      for {set bit 0} {$bit < [llength $subset]} {incr bit} {
        dict set tied [lindex $subset $bit] [expr {($code >> $bit) & 1}]
      }
      if {[equals_word_odd $d_net $tied]} {
        set choice $tied
        break
      }
    }
    if {$choice ne ""} {
      break
    }
  }
  if {$choice eq ""} {
    stop "bank $bank: no net equals word_odd and no tie-off gives it"
  }

  set index 0
  dict for {key value} $choice {
    set iterm [dict get $cone side $key]
    set master [$db findMaster [expr {$value ? $tie_high_cell : $tie_low_cell}]]
    set name eco1_tie_bank$bank
    if {[dict size $choice] > 1} {
      append name _$index
    }
    incr index
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [[output_mterm $master] getName]] connect $net
    note "bank $bank: word_odd needs a gate, so [string map {\\ ""} $key] is tied to $value by $name ([$master getName])"
    reconnect $iterm $net
    dict set added $name [list [$master getName] $iterm]
  }
}

# Rebuild the parity fault of the result merge
# parity_error reaches each term inverted (QN), ORed with the inverted way
# hit, an OR of the inverted stage3_lookup_read and hit. The term drops the
# hit: its way-hit pin moves to the OR gate's stage3_lookup_read input, so
# the term reads !(stage3_lookup_read & parity_error) and the way-hit OR
# gates keep their other loads in the action merge.
set read_register [find_register {stage3_lookup_read$*}]
set read_net [[$read_register findITerm QN] getNet]

# Flat synthesis names stage4_data_error after the event output that it drives
set error_registers [list [find_register {u_result_merge.stage4_error$*}] [find_register {ev_lookup_error$*}]]
set merge_cone {}
set frontier [lmap register $error_registers {[$register findITerm D] getNet}]
for {set depth 0} {$depth < 8} {incr depth} {
  set next {}
  foreach net $frontier {
    set driver [$net getFirstOutput]
    if {![combinational $driver] || [dict exists $merge_cone [plain [$driver getInst]]]} {
      continue
    }
    dict set merge_cone [plain [$driver getInst]] 1
    foreach iterm [input_iterms [$driver getInst]] {
      lappend next [$iterm getNet]
    }
  }
  set frontier $next
}
note "result merge: [dict size $merge_cone] gates within 8 levels of [join [lmap register $error_registers {plain $register}] { and }]"

foreach {bank register} $banks {
  set hit_register [find_register "g_bank\[$bank\].u_slice.hit\$*"]
  set hit_net [[$hit_register findITerm QN] getNet]
  set loads [lmap iterm [buffered_loads [[$register findITerm QN] getNet]] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set iterm
  }]
  if {[llength $loads] != 1 || ![dict exists $merge_cone [plain [[lindex $loads 0] getInst]]]} {
    stop "bank $bank: [plain $register] drives [llength $loads] gates outside the scan chain, not one in the result merge"
  }
  set parity_pin [lindex $loads 0]
  set gate [$parity_pin getInst]
  set output [lindex [lmap iterm [$gate getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }] 0]
  set expression [output_function $output]
  set pins [lmap iterm [input_iterms $gate] {[$iterm getMTerm] getName}]
  set parity_name [[$parity_pin getMTerm] getName]

  # Find the pin ORed with parity_error in the same term
  set partners {}
  foreach partner [input_iterms $gate] {
    set partner_name [[$partner getMTerm] getName]
    if {$partner_name eq $parity_name} {
      continue
    }
    set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $pins $parity_name] $partner_name]
    set paired 1
    for {set code 0} {$code < (1 << [llength $others]) && $paired} {incr code} {
      set values {}
      for {set bit 0} {$bit < [llength $others]} {incr bit} {
        dict set values [lindex $others $bit] [expr {($code >> $bit) & 1}]
      }
      set results [lmap pair {{1 0} {0 1} {1 1}} {
        evaluate $expression [dict merge $values [list $parity_name [lindex $pair 0] $partner_name [lindex $pair 1]]]
      }]
      if {[llength [lsort -unique $results]] != 1} {
        set paired 0
      }
    }
    if {$paired} {
      lappend partners $partner
    }
  }
  if {[llength $partners] != 1} {
    stop "bank $bank: [plain $gate] has [llength $partners] pins ORed with parity_error, not one"
  }
  set hit_pin [lindex $partners 0]

  # Check that the partner is the OR of the inverted read and hit
  set way_driver [[$hit_pin getNet] getFirstOutput]
  if {![combinational $way_driver]} {
    stop "bank $bank: [plain [$hit_pin getNet]] has no gate driving it"
  }
  set way_inputs [input_iterms [$way_driver getInst]]
  set is_or [expr {[llength $way_inputs] == 2}]
  if {$is_or} {
    set way_pins [lmap iterm $way_inputs {[$iterm getMTerm] getName}]
    foreach pair {{0 0} {0 1} {1 0} {1 1}} {
      set values [dict create [lindex $way_pins 0] [lindex $pair 0] [lindex $way_pins 1] [lindex $pair 1]]
      if {[evaluate [output_function $way_driver] $values] != ([lindex $pair 0] | [lindex $pair 1])} {
        set is_or 0
      }
    }
  }
  set read_side ""
  set hit_side ""
  if {$is_or} {
    foreach iterm $way_inputs {
      set source [buffered_source [$iterm getNet]]
      if {$source eq $read_net} {
        set read_side [$iterm getNet]
      } elseif {$source eq $hit_net} {
        set hit_side [$iterm getNet]
      }
    }
  }
  if {$read_side eq "" || $hit_side eq ""} {
    stop "bank $bank: [plain [$hit_pin getNet]] is not the OR of stage3_lookup_read and hit, both inverted"
  }
  note [format "bank %d: parity term in %s (%s) pins %s and %s, way hit %s from %s (%s)" $bank [plain $gate] \
    [[$gate getMaster] getName] $parity_name [[$hit_pin getMTerm] getName] [plain [$hit_pin getNet]] \
    [plain [$way_driver getInst]] [[[$way_driver getInst] getMaster] getName]]
  reconnect $hit_pin $read_side
}

# Remove gates left without loads
proc sweep {net} {
  global removed touched
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {![combinational $driver]} {
    return
  }
  set inst [$driver getInst]
  set inputs [lmap iterm [input_iterms $inst] {$iterm getNet}]
  dict set removed [plain $inst] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched [$input getName] 1
    sweep $input
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep $net
  }
}
note "[dict size $added] cells added, [dict size $removed] removed as dead, 0 resized, [llength $reconnected] pins reconnected"
foreach change $reconnected {
  note "pin [lindex $change 0]: [lindex $change 1] -> [lindex $change 2]"
}
dict for {name entry} $removed {
  note "dead gate $name ([lindex $entry 0]) removed"
}

# Choose a site for each new cell
# Each cell takes a row span that fillers alone cover, within 4 um and
# three rows of the pin that it drives. Within 1 um of the pin a span that
# whole fillers fill exactly comes first, so that no gap is left, and then
# the nearest. Those fillers are removed and no other cell is disturbed.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach_x [expr {4 * $dbu}]
set reach_y [expr {3 * $row_height}]
set targets {}
dict for {name entry} $added {
  set pin [lindex $entry 1]
  set box [[$pin getInst] getBBox]
  dict set targets $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set nearby {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict for {name target} $targets {
    lassign $target x y
    if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
      dict lappend nearby $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [expr {[[$inst getMaster] getName] in $spacers}] $inst]
    }
  }
}

set removed_fillers {}
set destroyed {}
set new_boxes {}
dict for {name target} $targets {
  lassign $target x y
  set cell [$block findInst $name]
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y - $reach_y || [$row_box yMin] >= $y + $reach_y || [[$row getSite] getHeight] != $height} {
      continue
    }
    set bottom [$row_box yMin]
    set occupants [lmap entry [dict get $nearby $name] {
      lassign $entry left low right high spacer inst
      if {$high <= $bottom || $low >= $bottom + $height || [dict exists $destroyed $inst]} {
        continue
      }
      set entry
    }]
    foreach box $new_boxes {
      lappend occupants [concat $box 0 NULL]
    }
    set first [expr {max(0, ($x - $reach_x - [$row_box xMin]) / $site_width)}]
    set last [expr {min([$row getSiteCount] - $width / $site_width, ($x + $reach_x - [$row_box xMin]) / $site_width)}]
    for {set site $first} {$site <= $last} {incr site} {
      set left [expr {[$row_box xMin] + $site * $site_width}]
      set right [expr {$left + $width}]
      set covered 0
      set free 1
      set spare 0
      foreach entry $occupants {
        lassign $entry other_left low other_right high spacer
        if {$other_right <= $left || $other_left >= $right || $high <= $bottom || $low >= $bottom + $height} {
          continue
        }
        if {!$spacer} {
          set free 0
          break
        }
        incr covered [expr {min($right, $other_right) - max($left, $other_left)}]
        incr spare [expr {$other_right - $other_left}]
      }
      if {!$free || $covered != $width} {
        continue
      }
      set distance [expr {abs($left + $width / 2 - $x) + abs($bottom + $height / 2 - $y)}]
      set score [expr {($distance > $dbu) * 10**12 + ($spare - $width) * 10**6 + $distance}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $left $bottom [$row getOrient] $distance]
      }
    }
  }
  if {$best eq ""} {
    stop "no free site for $name within 4 um of its pin"
  }
  lassign $best score left bottom orient distance
  set right [expr {$left + $width}]
  foreach entry [dict get $nearby $name] {
    lassign $entry other_left low other_right high spacer inst
    if {$spacer && $other_right > $left && $other_left < $right && $high > $bottom && $low < $bottom + $height} {
      if {[dict exists $destroyed $inst]} {
        continue
      }
      lappend removed_fillers [list [plain $inst] [[$inst getMaster] getName] [micron $other_left] [micron $low]]
      dict set destroyed $inst 1
      odb::dbInst_destroy $inst
    }
  }
  $cell setOrient $orient
  $cell setLocation $left $bottom
  $cell setPlacementStatus PLACED
  lappend new_boxes [list $left $bottom $right [expr {$bottom + $height}]]
  note [format "%s placed at (%s, %s) %s, %.2f um from its pin" $name [micron $left] [micron $bottom] $orient \
    [expr {$distance / double($dbu)}]]
}
note "[llength $removed_fillers] fillers removed under the new cells"

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Refuse a moved release cell or a new cell off its chosen site
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_locations $name] && [dict get $start_locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  stop "$moved cells of the release layout moved in legalization"
}
foreach box $new_boxes name [dict keys $added] {
  if {[list [lindex $box 0] [lindex $box 1]] ne [[$block findInst $name] getLocation]} {
    stop "legalization moved $name off its site"
  }
}

# Refuse a spacer under a new cell
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $spacers} {
    continue
  }
  set other [$inst getBBox]
  foreach box $new_boxes {
    lassign $box left bottom right top
    if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $bottom && [$other yMin] < $top} {
      incr overlaps
    }
  }
}
if {$overlaps > 0} {
  stop "$overlaps fillers lie under new cells"
}
note "new cells legalized, no release cell moved"

# Fill the sites left over beside the new cells and connect the supplies
filler_placement -prefix ECO1_FILLER_ $fillers
set added_fillers [lmap inst [$block getInsts] {
  if {![string match ECO1_FILLER_* [$inst getName]]} {
    continue
  }
  list [$inst getName] [[$inst getMaster] getName] [micron [lindex [$inst getLocation] 0]] [micron [lindex [$inst getLocation] 1]]
}]
global_connect
check_placement
foreach name [dict keys $added] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      stop "$name/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}
note "[llength $added_fillers] fillers added in the gaps"

# Unroute the nets whose pins changed
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
note "[dict size $touched] nets touched, $unrouted of them unrouted"

# Route the unrouted nets globally and store pin access
# Pin access runs here, while no net is held: the detailed route in
# eco/eco1/route.tcl holds every other net as special wires, and it
# crashes if it computes pin access itself with held nets.
global_route -end_incremental -congestion_report_file $out_dir/${stage}_congestion.rpt
pin_access
note "global route and pin access done"

# Write the database, netlist and lists
write_db $out_dir/$stage.odb
write_verilog -remove_cells $fillers $out_dir/$stage.v

set channel [open $out_dir/${stage}_nets.txt w]
puts $channel [join [lsort [lmap name [dict keys $touched] {string map {\\ ""} $name}]] "\n"]
close $channel

set channel [open $out_dir/${stage}_cells.txt w]
puts $channel "# change\tcell\tmaster\tx (um)\ty (um)"
dict for {name entry} $added {
  lassign [[$block findInst $name] getLocation] x y
  puts $channel [join [list added $name [lindex $entry 0] [micron $x] [micron $y]] "\t"]
}
dict for {name entry} $removed {
  lassign [lindex $entry 1] x y
  puts $channel [join [list removed $name [lindex $entry 0] [micron $x] [micron $y]] "\t"]
}
foreach change $reconnected {
  puts $channel [join [list reconnected {*}$change] "\t"]
}
close $channel

set channel [open $out_dir/${stage}_fillers.txt w]
puts $channel "# change\tcell\tmaster\tx (um)\ty (um)"
foreach entry $removed_fillers {
  puts $channel [join [concat removed $entry] "\t"]
}
foreach entry $added_fillers {
  puts $channel [join [concat added $entry] "\t"]
}
close $channel
note "wrote $out_dir/$stage.odb, $stage.v and the lists of nets, cells and fillers"
note "took [expr {[clock seconds] - $run_start}] s"

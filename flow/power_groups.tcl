# Power groups and units of every cell

# Each cell of a layout gets a group (macro, clock, register, logic or
# physical) and a unit. Registers, clock gates and macros take the unit of
# their RTL instance path. Clock buffers take the unit of the gate above
# them, or the root. Logic and repair buffers have flat names, so each takes
# the unit that most of its loads belong to, found by walking forward to the
# registers, clock gates and macros that it feeds; logic that feeds only
# output ports takes the unit of its drivers.

set layout $::env(POWER_LAYOUT)
set out_file $::env(POWER_GROUPS_OUT)

read_db $layout
set block [ord::get_db_block]

# Read the units of the output nets of the top's instances
# Synthesis names a register that drives a module output after the net at
# the top, so such names carry no instance path.
set net_units [dict create]
set units_file [open $::env(POWER_NET_UNITS)]
foreach line [split [string trim [read $units_file]] \n] {
  lassign [split $line \t] net unit
  dict set net_units $net $unit
}
close $units_file

# Name the unit of an RTL instance path
proc unit_of_name {name} {
  global net_units
  set name [string map {\\ {}} $name]
  if {[regexp {^g_bank\[(\d+)\]\.} $name -> bank]} {
    return "bank $bank"
  }
  if {[regexp {^u_insert_engine\.u_(search_queue|move_sequencer)\.} $name -> unit]} {
    return [string map {_ { }} $unit]
  }
  if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
    return [string map {_ { }} $unit]
  }
  regsub {(\[\d+\])*\$.*$} $name {} base
  regsub {\[\d+\]$} $base {} base
  if {[dict exists $net_units $base]} {
    return [dict get $net_units $base]
  }
  return "top"
}

proc group_of_master {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    return physical
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    return register
  }
  return logic
}

# Sort every cell into its group
set groups [dict create]
foreach inst [$block getInsts] {
  dict set groups [$inst getName] [group_of_master [$inst getMaster]]
}

# Walk the clock trees from the clock ports
# Buffers and inverters reached from a clock port are the clock network,
# and so are the clock gates. A buffer takes the unit of the nearest gate
# above it, or "clock root".
set units [dict create]
set frontier {}
foreach port {core_clk ring_clk} {
  lappend frontier [list [[$block findBTerm $port] getNet] "clock root"]
}
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net unit
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set group [dict get $groups $name]
      if {[dict exists $units $name]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {$group eq "gate"} {
        set gate_unit [unit_of_name $name]
        dict set units $name $gate_unit
        dict set groups $name clock
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] $gate_unit]
        }
      } elseif {$group eq "logic" && [regexp {^(BUF|INV|HB)} $master_name]} {
        dict set units $name $unit
        dict set groups $name clock
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $unit]
          }
        }
      }
    }
  }
  set frontier $next
}
puts "power groups: [llength [lsearch -all [dict values $groups] clock]] cells in the clock network"

# Name the units of registers and macros
dict for {name group} $groups {
  if {$group in {register macro gate}} {
    dict set units $name [unit_of_name $name]
  }
}

# Give each logic cell the unit of most of its loads
# The same walk also names the register group that most of its loads
# belong to (a register name without its bit index), a macro or a gate.
proc sink_label {name group kind} {
  global units
  if {$kind eq "unit"} {
    return [dict get $units $name]
  }
  set name [string map {\\ {}} $name]
  if {$group eq "macro"} {
    return "macro [regsub {^g_bank\[\d+\]} $name {g_bank[]}]"
  }
  if {$group in {gate clock}} {
    return "clock gate"
  }
  regsub {(\[\d+\])*\$.*$} $name {} base
  return [regsub -all {\[\d+\]} $base {[]}]
}

proc forward_label {inst kind} {
  global groups memo
  set name [$inst getName]
  if {[dict exists $memo $kind $name]} {
    return [dict get $memo $kind $name]
  }
  dict set memo $kind $name ""
  set counts [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_inst [$sink getInst]
      set sink_name [$sink_inst getName]
      set group [dict get $groups $sink_name]
      if {$group in {register macro gate clock}} {
        set label [sink_label $sink_name $group $kind]
      } elseif {$group eq "logic"} {
        set label [forward_label $sink_inst $kind]
      } else {
        continue
      }
      if {$label ne ""} {
        dict incr counts $label
      }
    }
  }
  set best ""
  set best_count 0
  foreach label [lsort [dict keys $counts]] {
    if {[dict get $counts $label] > $best_count} {
      set best $label
      set best_count [dict get $counts $label]
    }
  }
  dict set memo $kind $name $best
  return $best
}

proc backward_unit {inst} {
  global groups units
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set driver_name [[$driver getInst] getName]
      if {[dict exists $units $driver_name]} {
        return [dict get $units $driver_name]
      }
    }
  }
  return ""
}

set memo [dict create unit {} feeds {}]
set feeds [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $groups $name] ne "logic"} {
    continue
  }
  set unit [forward_label $inst unit]
  if {$unit eq ""} {
    set unit [backward_unit $inst]
  }
  if {$unit eq ""} {
    set unit "ports"
    incr unplaced
  }
  dict set units $name $unit
  set label [forward_label $inst feeds]
  if {$label eq ""} {
    set label "output ports"
  }
  dict set feeds $name $label
}
puts "power groups: $unplaced logic cells reach no register and no register drives them"

# Name the branch that clocks each register
# A register on the root tree is clocked in every cycle; one below a gate
# takes the gate's unit.
proc clock_branch {inst} {
  global units
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set driver_name [[$driver getInst] getName]
        if {[dict exists $units $driver_name]} {
          return [dict get $units $driver_name]
        }
      }
    }
    return "port"
  }
  return ""
}

# Write the table
set table [open $out_file w]
puts $table "instance\tgroup\tunit\tbranch_or_load"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set group [dict get $groups $name]
  if {$group eq "physical"} {
    continue
  }
  set branch ""
  if {$group in {register macro}} {
    set branch [clock_branch $inst]
  } elseif {$group eq "logic"} {
    set branch [dict get $feeds $name]
  }
  puts $table "[string map {\\ {}} $name]\t$group\t[dict get $units $name]\t$branch"
}
close $table
puts "power groups: wrote $out_file"

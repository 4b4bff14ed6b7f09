# ECO 1 register equivalence

yosys -import
source [file join [file dirname [info script]] .. .. flow platform.tcl]

set work [expr {[info exists ::env(ECO1_WORK)] ? $::env(ECO1_WORK) : "/tmp/eco1_equiv_[pid]"}]
file mkdir $work
set start [clock seconds]

# Read the cells with their functions, sequential cells and macros as black boxes
foreach vt $vt_tags {
  foreach lib $liberty(SS,$vt) {
    if {[string match *SEQ* $lib]} {
      read_liberty -lib $lib
    } else {
      read_liberty -ignore_miss_func $lib
    }
  }
}
foreach lib $macro_liberty {
  read_liberty -lib $lib
}

read_verilog $::env(ECO1_GOLD)
yosys rename nadir_emt gold
read_verilog $::env(ECO1_GATE)
yosys rename nadir_emt gate
delete t:TAPCELL*
hierarchy -check
flatten gold gate

# Registers to compare, by name with * as wildcard
# Scan flops are compared at their D pin, which is the functional input.
proc pattern {name suffix} {
  return "o:[string map {[ \\[ ] \\]} $name]$suffix"
}
set keep [lmap name $::env(ECO1_REGISTERS) {pattern $name .D}]
set exclude {}
if {[info exists ::env(ECO1_EXCLUDE)]} {
  set exclude [lmap name $::env(ECO1_EXCLUDE) {pattern $name .D}]
}

# Cut both netlists at every black box and keep the chosen D pins
# Registers, latches, clock gates and SRAMs are black boxes here. Their
# outputs become inputs named after the instance, so both cones start
# from the same state.
foreach design {gold gate} {
  expose -evert $design/c:* $design/t:\$* %d
  splitnets -ports $design
  set selection [list $design/o:*]
  foreach item $keep {
    lappend selection $design/$item
  }
  lappend selection {*}[lrepeat [expr {[llength $keep] - 1}] %u]
  foreach item $exclude {
    lappend selection $design/$item %d
  }
  delete -output {*}$selection %d
  yosys rename -hide $design/w:* $design/i:* $design/o:* %u %d
  delete -input $design/i:* $design/o:* %ci* %d
  opt_clean -purge $design
  tee -q -o $work/$design.inputs select -list $design/i:*
  tee -q -o $work/$design.outputs select -list $design/o:*
}

proc port_names {file_name} {
  set channel [open $file_name]
  set names [lmap line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    regsub {^[^/]*/} [string trim $line] {}
  }]
  close $channel
  return $names
}

# Give each side the inputs that only the other reads
set gold_inputs [port_names $work/gold.inputs]
set gate_inputs [port_names $work/gate.inputs]
foreach {design other names others} [list gate gold $gold_inputs $gate_inputs gold gate $gate_inputs $gold_inputs] {
  set missing [lmap name $names {
    if {$name in $others} {
      continue
    }
    set name
  }]
  foreach name $missing {
    add -input $name 1 $design
  }
  if {[llength $missing] > 0} {
    puts "eco1_equiv: [llength $missing] cut points are read in $other alone, such as [lindex $missing 0]"
  }
}
puts "eco1_equiv: gold is $::env(ECO1_GOLD), gate is $::env(ECO1_GATE)"
set gold_outputs [port_names $work/gold.outputs]
set gate_outputs [port_names $work/gate.outputs]
if {[llength $gold_outputs] == 0 || [lsort $gold_outputs] ne [lsort $gate_outputs]} {
  error "eco1_equiv: the netlists give [llength $gold_outputs] and [llength $gate_outputs] D pins, or different ones"
}
puts "eco1_equiv: comparing [llength $gold_outputs] D pins over [llength $gold_inputs] cut points"

# Prove each D pin equal
# A D pin is proven with the others taken as equal, so a fault is
# reported at the first D pin that shows it.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -q -o $work/status.txt equiv_status
set channel [open $work/status.txt]
set status [read $channel]
close $channel
set unproven [regexp -all -inline -line {Unproven \$equiv \S+: \\(\S+)\.D_gold} $status]
foreach {line name} $unproven {
  puts "eco1_equiv: FAIL $name"
}
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven missed] || $proven != [llength $gold_outputs]} {
  error "eco1_equiv: FAIL, [expr {[llength $unproven] / 2}] of [llength $gold_outputs] D pins not proven equal ([expr {[clock seconds] - $start}] s)"
}
puts "eco1_equiv: PASS, $proven of [llength $gold_outputs] D pins proven equal ([expr {[clock seconds] - $start}] s)"

# Nadir-EMT synthesis

yosys -import
source flow/platform.tcl

set top nadir_emt
set out_dir build/synth
file mkdir $out_dir

# Read the kit cells and macros as black boxes
foreach lib $liberty(SS,L) {
  read_liberty -lib $lib
}
foreach lib $macro_liberty {
  read_liberty -lib $lib
}

# Read the RTL
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang {*}$::env(RTL_FILES) --top $top
hierarchy -check -top $top

# Synthesize flat
puts "synth: generic synthesis"
synth -top $top -flatten -noabc
opt -purge

# Name each flop after the bit it drives
splitnets
yosys rename -wire t:*DFF*

# Map flops to cells that have a scan twin
# Leave the scan flops to the scan swap, which expects a plain flop in every place
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lsearch -inline $liberty(SS,L) *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use_args -dont_use SDF*
opt

# Map logic to LVT cells for the core clock period
# A faster grade of the block gives its own period in SYNTH_PERIOD_PS.
set clock_period_ps 1111
if {[info exists ::env(SYNTH_PERIOD_PS)]} {
  set clock_period_ps $::env(SYNTH_PERIOD_PS)
}
set constraints $out_dir/abc.constr
# Load each output with four buffer inputs, as the kit's own flow does
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel

set abc_args [list -D $clock_period_ps -constr $constraints {*}$dont_use_args]
foreach lib $liberty(SS,L) {
  lappend abc_args -liberty $lib
}
puts "synth: mapping logic for $clock_period_ps ps"
abc {*}$abc_args
opt_clean

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
setundef -zero
opt_clean -purge
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Write the netlist and reports
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

set stat_args {}
foreach lib [concat $liberty(SS,L) $macro_liberty] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/cells.rpt stat {*}$stat_args

# Count logic cells without buffers and ties
tee -q -o $out_dir/select.rpt select -count t:*_ASAP7_75t_* t:BUF* %d t:TIEHI* %d t:TIELO* %d
set channel [open $out_dir/select.rpt]
regexp {([0-9]+) objects} [read $channel] -> logic_cells
close $channel
set channel [open $out_dir/cell_count.rpt w]
puts $channel $logic_cells
close $channel
puts "synth: $logic_cells logic cells"

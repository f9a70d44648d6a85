# Synthesis

yosys -import
source [file join [file dirname [info script]] config.tcl]
set out_dir $::env(STAGE_DIR)
set netlist $out_dir/$design.v
puts "synth: $design at SAMPLE_BITS $sample_bits into $netlist"

# read cells and macros as black boxes
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib

# read the RTL
foreach file $::env(RTL_FILES) {
  read_verilog $file
}
chparam -set SAMPLE_BITS $sample_bits $design
hierarchy -check -top $design
yosys rename -top $design

# Mark each register's own wire before flattening. Flattening makes a register output an alias of every port it
# feeds, and the mark lets the register's RTL name win over those aliases. The mark is two attributes, because a kept
# adder net (group_generate) that becomes an alias of a register, once a constant input folds its AND gate away,
# carries one attribute of its own and would otherwise win on the alphabet.
yosys proc
setattr -set register_output 1 -set register_name 1 t:\$dff t:\$adff t:\$dffsr t:\$aldff %u %u %u %x:+\[Q\] w:* %i

# flatten, then optimize without the generic gate mapper
flatten
opt_clean -purge
synth -top $design -noabc
opt_clean -purge

# map flip-flops to plain flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Map logic for delay at the slow corner. Adders stay as generic gates, so ABC can restructure them instead of keeping
# ripple chains of full-adder cells. The driver and load constraints make ABC buffer and size against its delay target,
# without which it folds the prefix adders back into ripple chains.
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
abc -liberty $slow_lib -D $abc_delay_ps -constr $out_dir/abc.constr {*}$dont_use_args
opt_clean -purge

# The keep mark on the adders' prefix terms (group_generate in gmap_adder) serves ABC only: each kept net reaches ABC as
# an output, so that ABC keeps the prefix trees rather than folding them into ripple chains. Once ABC has mapped, the
# mark has done its work. Where ABC built a carry from other gates, the kept net is still driven, by cells whose
# outputs nothing reads (about 10,000 at run r08, half of them buffers). Dropping the mark after ABC and purging removes
# exactly those cells and leaves every cell that ABC mapped for a read net as it is, so timing moves only by the
# removed load.
setattr -unset keep w:*group_generate*
opt_clean -purge

# tie constants and buffer feed-throughs
setundef -zero
splitnets
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge

# name every flop after the register it holds
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__df*
check -assert

# report and write
tee -o $out_dir/stat.txt stat -liberty $slow_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist
puts "synth: done"

# Scan stitching and clock tree

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/place/$design.odb
read_sdc $flow_dir/../constraints/gmap_flow.sdc
set_wire_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# stitch the chains
source $flow_dir/scan.tcl

# buffer the long scan hops, then legalize
estimate_parasitics -placement
repair_design
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
puts "cts: scan chains stitched and legalized"

# Take the macro clock pins off clk while the tree is built. The tree builder would otherwise give the macros a tree of
# their own, and the pins go back on register leaves below.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# build the register tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Follow a clock buffer up the tree and tell whether it hangs on clk without a gate in between
proc ungated {inst clock_net} {
  while 1 {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    if {$input eq $clock_net} {
      return 1
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *buf* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" && [llength [$input getBTerms]] > 0}]
    }
    set inst $driver
  }
}

# find the ungated leaf buffers
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  set output [$inst findITerm X]
  if {[$output getNet] eq "NULL"} continue
  set drives_registers 0
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] getName] in $scan_masters} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers && [ungated $inst $clock_net]} {
    lappend leaves [list $inst {*}[lrange [$output getAvgXY] 1 2]]
  }
}
puts "cts: [llength $leaves] ungated leaf buffers"

# Give each macro clock pin a buffer of its own beside the pin, fed from the net that feeds the nearest ungated leaf
# buffer, so that the pin sits at leaf level. The buffer of a far-edge clk1 stands in the far-edge strip, because a
# clock wire from the street to that edge would break the clock slew limit.
set macro_clock_buffer sky130_fd_sc_hd__clkbuf_8
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] <= [$box yMin]} {
    set y [expr {[$box yMin] - round(($macro_halo + 4.0) * $dbu)}]
  } else {
    set y [expr {[$box yMax] + round(($macro_halo + 1.5) * $dbu)}]
  }
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf_inst
    }
  }
  set feed [[$nearest findITerm A] getNet]
  $iterm connect $feed
  set pin [$iterm getMTerm]
  regsub -all {[.\[\]]+} "[$inst getName]_[$pin getName]" {_} buffer_name
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list "[$inst getName]/[$pin getName]"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${buffer_name}_buffer -net_name $buffer_name
  puts [format "cts: %s/%s from %s, buffer at (%.1f, %.1f) um" [$inst getName] [$pin getName] [$nearest getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect
detailed_placement

# time with the built tree
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/gmap_flow.sdc
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup at the slow corner, then hold with margin at the fast corner. The dont_use list leaves the delay cells
# free for hold repair.
set hold_margin 0.1
repair_timing -setup -setup_margin $setup_margin -sequence $repair_moves
repair_timing -hold -hold_margin $hold_margin
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# report
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
report_design_area
foreach corner {slow fast} {
  puts [format "cts: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3 > $stage_dir/worst_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 3 > $stage_dir/worst_hold.rpt

write_db $stage_dir/$design.odb
finish_stage cts

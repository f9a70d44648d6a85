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

# Swap every and2_0 for an and2_1 of the same size, because the and2_0 layout breaks npc.2 (nitride poly cut spacing)
# beside decap and a32oi cells, and keep repair from using it again.
set npc_cell sky130_fd_sc_hd__and2_0
set npc_swap [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $npc_cell} {
    $inst swapMaster $npc_swap
    incr swapped
  }
}
set_dont_use $npc_cell
puts "cts: $swapped $npc_cell cells swapped"

# buffer the long scan hops, then legalize
estimate_parasitics -placement
repair_design
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
puts "cts: scan chains stitched and legalized"

# Give each macro clock pin a buffer of its own beside the pin, so that the macros hang on leaves of the register tree
# and never get a macro tree of their own. A far-edge clk1 gets its buffer in the far-edge strip, because a clock wire
# from the street round the macro would break the clock slew limit. The cell is kept out of the tree builder's buffer
# list, since the builder skips a clock net that already holds one of its own buffers (CTS-0105).
set macro_clock_buffer sky130_fd_sc_hd__clkbuf_2
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on clk"
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    if {[$pin_box yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] / double($dbu) - $macro_halo - 4.0}]
    } else {
      set y [expr {[$box yMax] / double($dbu) + $macro_halo + 1.5}]
    }
    regsub -all {[.\[\]]+} "[$inst getName]_$pin" {_} buffer_name
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list "[$inst getName]/$pin"] -location [list $x $y] \
      -buffer_name ${buffer_name}_buffer -net_name $buffer_name
    puts [format "cts: %s/%s buffered at (%.1f, %.1f) um" [$inst getName] $pin $x $y]
  }
}
global_connect
detailed_placement

# Split a list of {iterm x y} into groups of at most size members that span at most span on either side. A group that
# spans too much is cut at its widest gap, so that registers on two sides of a macro part, and a crowded group is
# halved at the median.
proc split_by_place {pins size span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && max($width, $height) <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set cut [expr {[llength $sorted] / 2}]
  if {max($width, $height) > $span} {
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  }
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size $span] [split_by_place [lrange $sorted $cut end] $size $span]]
}

# Split every clock gate into gates of at most gate_group_size registers within gate_group_span of each other. A gate
# that clocks a whole pipeline stage otherwise sits a subtree of up to 1.9 ns below the ungated registers, which the
# tree builder does not balance, and a gate whose registers lie on both sides of a macro breaks the clock slew limit.
set gate_group_size 24
set gate_group_span [expr {round(120 * $dbu)}]
set split_gates 0
set added_gates 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  set groups [split_by_place $pins $gate_group_size $gate_group_span]
  if {[llength $groups] == 1} continue
  set part 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
    if {$part == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$part"]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_part$part"]
      [$gate findITerm GCLK] connect $net
      foreach pin $group {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $net
      }
      incr added_gates
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr part
  }
  incr split_gates
}
global_connect
detailed_placement
puts "cts: $split_gates clock gates split, $added_gates gates added"

# Build one tree from clk. Clock gates and macro buffers are leaves beside the registers, because the builder's
# separate tree for them came out with several nanoseconds of skew.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets \
  -apply_ndr none -no_insertion_delay
detailed_placement

# Arrival of a pin's rising clock at the slow corner, in ns
proc clock_arrival {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the ungated leaves: the register clock pins and macro clock buffers on nets that reach clk through clock buffers
# alone, grouped by net
proc ungated_leaves {clock_net} {
  set leaves {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::scan_masters || [string match *_clk?_buffer* [$inst getName]]} {
          dict lappend leaves [$net getName] $iterm
        } elseif {($master in $::clock_buffers || $master eq $::pad_cell) && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return $leaves
}

# Delay the ungated registers and the macro clock buffers to the mean arrival of the gated registers, which sit a clock
# gate and a buffer further down the tree. Each group of ungated leaves on one net gets a driver of its own, and pad
# cells in front of that driver make up the rest.
set pad_cell sky130_fd_sc_hd__clkdlybuf4s25_1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves [ungated_leaves $clock_net]
set ungated_pins [concat {*}[dict values $leaves]]
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set iterm [$inst findITerm CLK]
  if {$iterm ni $ungated_pins} {
    lappend gated [clock_arrival $iterm]
  }
}
set target [mean $gated]
set drivers {}
dict for {net_name pins} $leaves {
  set arrival [mean [lmap pin $pins {clock_arrival $pin}]]
  if {$target - $arrival < 0.1} continue
  set x [expr {[mean [lmap pin $pins {lindex [$pin getAvgXY] 1}]] / $dbu}]
  set y [expr {[mean [lmap pin $pins {lindex [$pin getAvgXY] 2}]] / $dbu}]
  set load_pins [lmap pin $pins {string cat [string map {\\ {}} [[$pin getInst] getName]] / [[$pin getMTerm] getName]}]
  set name clock_pad_[llength $drivers]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $load_pins -location [list $x $y] -buffer_name ${name}_driver -net_name $name
  foreach iterm [[[lindex $pins 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list [$iterm getInst] $pins $x $y]
    }
  }
}

# Put count pad cells in front of a group's driver
proc add_pads {driver count} {
  lassign $driver inst pins x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::pad_cell -load_pins [list "[string map {\\ {}} [$inst getName]]/A"] -location [list $x $y] \
      -buffer_name clock_pad_cell -net_name clock_pad_net
    incr ::pads
  }
}

# How much each group is still ahead of the target
proc group_lateness {drivers target} {
  estimate_parasitics -placement
  return [lmap driver $drivers {expr {$target - [mean [lmap pin [lindex $driver 1] {clock_arrival $pin}]]}}]
}

# Measure one pad cell on the groups that need at least one, then give every group the pads that it still needs.
set pads 0
set first [group_lateness $drivers $target]
foreach driver $drivers lateness $first {
  if {$lateness > 0.1} {
    add_pads $driver 1
  }
}
set second [group_lateness $drivers $target]
set steps {}
foreach before $first after $second {
  if {$before > 0.1} {
    lappend steps [expr {$before - $after}]
  }
}
set pad_delay [mean $steps]
foreach driver $drivers lateness $second {
  add_pads $driver [expr {max(0, round($lateness / $pad_delay))}]
}

# Clock pins of the registers below a net, through buffers
proc register_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::scan_masters} {
      lappend found $iterm
    } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[register_pins [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# Pad the clock input of every gate whose registers still arrive early, so that the registers at the ports stay near
# the mean arrival too.
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set pins [register_pins [[$inst findITerm GCLK] getNet]]
    if {[llength $pins]} {
      lappend gates [list $inst $pins]
    }
  }
}
set gate_pads 0
estimate_parasitics -placement
foreach gate $gates {
  lassign $gate inst pins
  set count [expr {round(($target - [mean [lmap pin $pins {clock_arrival $pin}]]) / $pad_delay)}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $pad_cell -load_pins [list "[string map {\\ {}} [$inst getName]]/CLK"] \
      -location [lmap value [$inst getLocation] {expr {$value / $dbu}}] -buffer_name clock_pad_cell -net_name clock_pad_net
    incr gate_pads
  }
}
set final [group_lateness [concat $drivers [lmap gate $gates {list [lindex $gate 0] [lindex $gate 1] 0 0}]] $target]
puts [format "cts: pad cell %.3f ns, %d more in front of clock gates, groups from %.3f ns early to %.3f ns late against %.3f ns" \
  $pad_delay $gate_pads [tcl::mathfunc::max {*}$final] [expr {-[tcl::mathfunc::min {*}$final]}] $target]
global_connect
detailed_placement
puts "cts: [llength $drivers] ungated leaf groups delayed with [llength $drivers] drivers and $pads pad cells"

# time with the built tree
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/gmap_flow.sdc
estimate_parasitics -placement
report_clock_skew -digits 3
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3
}

# Repair slew at the built tree, setup at the slow corner, then hold with margin at the fast corner. The dont_use list
# leaves the delay cells free for hold repair.
set hold_margin 0.1
repair_design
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
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3
}
report_design_area
set worst_slew 0.0
set worst_pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "cts: worst register clock slew %.3f ns at the slow corner, at %s" $worst_slew $worst_pin]
foreach corner {slow fast} {
  puts [format "cts: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3 > $stage_dir/worst_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 3 > $stage_dir/worst_hold.rpt

write_db $stage_dir/$design.odb
finish_stage cts

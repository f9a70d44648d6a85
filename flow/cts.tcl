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

# Split every clock gate into gates of at most leaf_size registers within leaf_span of each other, each an sdlclkp_4
# that drives its registers without a buffer between. A gated register then stands one cell below the tree, as an
# ungated one does behind its leaf buffer, so both kinds are balanced at the same level and need no pad cells. The size
# and span hold the gate's load to about 40 fF, which keeps clock-pin slew under the 150 ps that sign-off allows at the
# typical corner. A group that spans too much is cut at its widest gap, so registers on two sides of a macro part.
set leaf_size 12
set leaf_span [expr {round(50 * $dbu)}]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set split_gates 0
set added_gates 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set gated_net [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  set groups [split_by_place $pins $leaf_size $leaf_span]
  if {[llength $groups] == 1} continue
  set part 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
    if {$part == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_part$part"]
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
puts "cts: $split_gates clock gates split, $added_gates gates added"

# Give the ungated registers leaf buffers by the same rule
set leaf_buffer sky130_fd_sc_hd__clkbuf_4
set pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
    lappend pins [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
}
set leaf_count 0
foreach group [split_by_place $pins $leaf_size $leaf_span] {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]) / $dbu}]
  set load_pins [lmap pin $group {string cat [string map {\\ {}} [[[lindex $pin 0] getInst] getName]] / CLK}]
  insert_buffer -buffer_cell $leaf_buffer -load_pins $load_pins -location [list $x $y] \
    -buffer_name clock_leaf_${leaf_count}_buffer -net_name clock_leaf_$leaf_count
  incr leaf_count
}
global_connect
detailed_placement
puts "cts: [llength $pins] ungated registers on $leaf_count leaf buffers"

# Put a root buffer at the clk pin, held in place, and build the tree from its output down to the leaves: the clock
# gates, the leaf buffers and the macro clock buffers. The builder puts its own root at the centre of the leaves, and
# the chip's driver would otherwise drive the 1.45 mm of wire to it (0.35 pF, 0.69 ns at the slow corner). The root
# is a buf_16, faster than clkbuf_16 at this load, which the builder does not take for a tree of its own (CTS-0105).
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 2.0}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net clk -location [list $root_x $root_y] -buffer_name clock_root \
  -net_name clock_root
global_connect
detailed_placement
set root [[lindex [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
$root setPlacementStatus FIRM
set root_net [[$root findITerm X] getNet]
puts "cts: root buffer [$root getName] at the clk pin drives [$root_net getName]"

# Leave sink clustering off. Its cluster buffers each drove about five leaves at 0.45 ns, a level of their own, and
# the registers arrived 0.5 ns later than without them (trials of run r23).
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -clk_nets [$root_net getName] -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -repair_clock_nets -apply_ndr none
detailed_placement

# time with the built tree
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/gmap_flow.sdc

# Size the tree's buffers from its fourth level down, and the leaf drivers, so that the registers below each of
# them arrive nearest the mean arrival of all registers. The builder balances its branches by buffer count and wire,
# and its last level drives from 3 to 19 leaves, so its branches end up to 0.4 ns apart at the slow corner.
set trim_families {
  sdlclkp {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
  clkbuf {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16}
}
set register_slew_limit 0.22
set tree_slew_limit 0.40

# Clock pins of the registers and macros below a clock cell's output
proc sinks_below {inst} {
  set found {}
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK" && [$load findITerm GCLK] eq "NULL"} {
      lappend found [get_pins "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"]
    } else {
      lappend found {*}[sinks_below $load]
    }
  }
  return $found
}

proc output_pin {inst} {
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  return [get_pins "[string map {\\ {}} [$inst getName]]/$output"]
}

# Mean arrival of a cell's sinks, and whether the slews stay within the limits
proc trim_state {inst sinks leaf} {
  set total 0.0
  set slew_ok 1
  foreach pin $sinks {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    if {[get_property $pin slew_max] > $::register_slew_limit} {
      set slew_ok 0
    }
  }
  if {!$leaf && [get_property [output_pin $inst] slew_max] > $::tree_slew_limit} {
    set slew_ok 0
  }
  return [list [expr {$total / [llength $sinks]}] $slew_ok]
}

# Time the trim on a SPEF copy of the placement estimate. A cell swapped under estimated parasitics loses those of
# its nets until the next estimate, so every master would be judged on pin loads alone.
estimate_parasitics -placement -spef_file $stage_dir/estimate.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/estimate_$corner.spef
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_} [$inst getName] -> level] && $level >= 3} {
    lappend tree_buffers [list $level $inst]
  }
}
set trim_order [lmap item [lsort -integer -index 0 $tree_buffers] {list [lindex $item 1] clkbuf 0}]
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend trim_order [list $inst sdlclkp 1]
  } elseif {[string match clock_leaf_* [$inst getName]] || [string match *_clk?_buffer* [$inst getName]]} {
    lappend trim_order [list $inst clkbuf 1]
  }
}
set arrivals [lmap pin [get_pins [all_registers -edge_triggered -clock_pins]] {get_property $pin arrival_max_rise}]
set trim_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set resized 0
foreach item $trim_order {
  lassign $item inst family leaf
  set sinks [sinks_below $inst]
  if {![llength $sinks]} continue
  set original [[$inst getMaster] getName]
  set best $original
  lassign [trim_state $inst $sinks $leaf] arrival slew_ok
  set best_error [expr {$slew_ok ? abs($arrival - $trim_target) : 1e9}]
  foreach name [dict get $trim_families $family] {
    if {$name eq $original} continue
    $inst swapMaster [[ord::get_db] findMaster $name]
    lassign [trim_state $inst $sinks $leaf] arrival slew_ok
    if {$slew_ok && abs($arrival - $trim_target) < $best_error - 0.005} {
      set best $name
      set best_error [expr {abs($arrival - $trim_target)}]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  if {$best ne $original} {
    incr resized
  }
}
puts [format "cts: %d of %d tree buffers and leaves resized towards the mean register arrival of %.3f ns" $resized \
  [llength $trim_order] $trim_target]

# Clock the hue select register of the boundary banks early, from a copy of its leaf gate on the net above the leaf's
# tree buffer. Its paths into the banks' value registers carry the ECO reserve, and the paths into it come from the
# hue select read register through one gate, with about 5 ns of setup slack at the clock-tree stage (run r24).
set early_groups {}
foreach inst [$block getInsts] {
  if {[string match boundary.hue_select_column*_reg [string map {\\ {}} [$inst getName]]]} {
    dict lappend early_groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
if {![dict size $early_groups]} {
  error "no hue select register in the database"
}
set early_count 0
dict for {leaf_net_name registers} $early_groups {
  set leaf [[[$block findNet $leaf_net_name] getFirstOutput] getInst]
  set tree_buffer [[[[$leaf findITerm CLK] getNet] getFirstOutput] getInst]
  set upper_net [[$tree_buffer findITerm A] getNet]
  set gate [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_early$early_count"]
  foreach pin {GATE SCE} {
    [$gate findITerm $pin] connect [[$leaf findITerm $pin] getNet]
  }
  [$gate findITerm CLK] connect $upper_net
  set net [odb::dbNet_create $block "${leaf_net_name}_early$early_count"]
  $net setSigType CLOCK
  [$gate findITerm GCLK] connect $net
  foreach register $registers {
    [$register findITerm CLK] disconnect
    [$register findITerm CLK] connect $net
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap register $registers {lindex [$register getLocation] 0}]] / double([llength $registers]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap register $registers {lindex [$register getLocation] 1}]] / double([llength $registers]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "cts: [llength $registers] hue select registers moved from [$leaf getName] to [$gate getName] on [$upper_net getName]"
  incr early_count
}
global_connect
detailed_placement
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

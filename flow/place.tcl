# Placement

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/floorplan/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $flow_dir/../constraints/gmap_flow.sdc
set_wire_parasitics
set_dont_use $dont_use

# Replace every flop by its scan twin. The scan input loops back to the flop's own output until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flops $master_name]] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
  incr replaced
}
global_connect
puts "place: $replaced flops replaced by scan flops"

# Read the constraints again, because exceptions on the replaced flops' pins went with the old instances.
read_sdc $flow_dir/../constraints/gmap_flow.sdc

# give each tie load its own tie cell
repair_tie_fanout $tie_cell/HI
repair_tie_fanout $tie_cell/LO

# Pad conb_1 by one site on each side before every legalization, because it breaks npc.2 beside some cells.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Split the loads of a net into groups of neighbouring pins behind buffers, level by level, until its driver sees at most
# the given fanout
proc build_fanout_tree {net_name fanout cell} {
  set net [[ord::get_db_block] findNet $net_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    if {[llength $loads] <= $fanout} break
    set group_count [expr {int(ceil([llength $loads] / double($fanout)))}]
    set columns [expr {max(1, int(round(sqrt($group_count))))}]
    set column_size [expr {int(ceil([llength $loads] / double($columns)))}]
    set by_x [lsort -integer -index 1 $loads]
    for {set start 0} {$start < [llength $by_x]} {incr start $column_size} {
      set column [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $fanout} {
        set group [lrange $column $first [expr {$first + $fanout - 1}]]
        set x 0.0
        set y 0.0
        foreach load $group {
          set x [expr {$x + [lindex $load 1]}]
          set y [expr {$y + [lindex $load 2]}]
        }
        set x [expr {$x / [llength $group] / $dbu}]
        set y [expr {$y / [llength $group] / $dbu}]
        insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] -buffer_name ${net_name}_tree -net_name ${net_name}_tree
        incr buffers
      }
    }
  }
  return $buffers
}

# place for wire length first, so that the scan enable loads have positions
global_placement -density $place_density

# Give scan_en a buffer tree before any repair, because every resize of a flop on a net of thousands of pins makes
# the estimator rebuild that net.
set tree_buffers [build_fanout_tree scan_en $scan_enable_fanout $scan_enable_buffer]
puts "place: scan_en tree of $tree_buffers buffers"

# Place again, driven by timing. One timing pass at a single overflow keeps the run short, since each pass repairs the
# whole netlist.
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_overflow -density $place_density

estimate_parasitics -placement

# Drive every used SRAM address, enable and mask pin from a strong buffer placed just outside the macro halo beside the
# pin. The short net to the pin is kept as it is, so that repair neither removes the buffer nor inserts another.
set drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]\[\d+\]|csb[01]|web0|wmask0\[\d+\])$} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_cell} {
        set tied 1
      }
    }
    if {$tied} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set clearance [expr {$macro_halo + 2.0}]
    if {[$pin_box xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] / double($dbu) - $clearance}]
    } elseif {[$pin_box xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] / double($dbu) + $clearance}]
    } elseif {[$pin_box yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] / double($dbu) - $clearance}]
    } else {
      set y [expr {[$box yMax] / double($dbu) + $clearance}]
    }
    regsub -all {[\[\]]+} "[$inst getName].${pin}_driver" {_} driver_name
    insert_buffer -buffer_cell $sram_driver -load_pins [list [$inst getName]/$pin] -location [list $x $y] -buffer_name $driver_name -net_name ${driver_name}_net
    [$iterm getNet] setDoNotTouch 1
    incr drivers
  }
}
puts "place: $drivers SRAM input drivers placed"

# Move each register that captures SRAM read data next to its pin, in the street or the far-edge strip, because the
# macro drives at most 27.6 fF and read data has only half a cycle.
set captured 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - round(($macro_halo + 4.0) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round(($macro_halo + 1.0) * $dbu)}]
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in [dict values $scan_flops]} {
        [$load getInst] setLocation $x $y
        incr captured
      }
    }
  }
}
puts "place: $captured read-data capture registers moved beside their pins"

# buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

# Keep room for the rounding ECO at the centre of each interpolator bank, taken over the registers that it reconnects
# and the gates that drive them. The room is filled with fixed decap cells named as fill, so that the legalizer moves
# the cells there out of it and every later stage leaves it free. The ECO stage removes them with the rest of the fill
# and places the edit there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set room_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set room_count 0
foreach {bank sites} $eco_room_sites {
  set points {}
  foreach name [eco_room_registers] {
    if {![string match "boundary.$bank.*" $name]} continue
    set pin [[$block findInst $name] findITerm D]
    lappend points [lrange [$pin getAvgXY] 1 2]
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [lrange [$iterm getAvgXY] 1 2]
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set row_count [expr {int(ceil(sqrt($sites * $site_width / double($row_height))))}]
  set row_sites [expr {int(ceil($sites / double($row_count)))}]
  set x0 [expr {[$core xMin] + (($x - $row_sites * $site_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set x1 [expr {$x0 + $row_sites * $site_width}]
  set y0 [expr {[$core yMin] + int(round(($y - $row_count * $row_height / 2.0 - [$core yMin]) / $row_height)) * $row_height}]
  set y1 [expr {$y0 + $row_count * $row_height}]

  # fill each row of the room between the fixed cells in it
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y < $y0 || $row_y >= $y1} continue
    set fixed {}
    foreach box $fixed_boxes {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$box_y0 <= $row_y && $box_y1 > $row_y} {
        lappend fixed [list $box_x0 $box_x1]
      }
    }
    lappend fixed [list $x1 $x1]
    set position $x0
    foreach span [lsort -integer -index 0 $fixed] {
      lassign $span start end
      foreach master_name $room_cells {
        set master [[ord::get_db] findMaster $master_name]
        while {$position + [$master getWidth] <= $start} {
          set inst [odb::dbInst_create $block $master FILL_ROOM_$room_count]
          $inst setOrient [$row getOrient]
          $inst setLocation $position $row_y
          $inst setPlacementStatus FIRM
          incr position [$master getWidth]
          incr room_count
        }
      }
      set position [expr {max($position, $end)}]
    }
  }
  puts [format "place: ECO room of %s, %d rows of %d sites from (%.1f, %.1f) um" $bank $row_count $row_sites \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
puts "place: $room_count fill cells hold the ECO room"
global_connect

# legalize
detailed_placement
check_placement -verbose

# Repair setup at the slow corner without buffer moves, which string chains of buf_1 along critical paths that
# legalization then stretches.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence $repair_moves

# repair slews left by sizing, then legalize
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report
estimate_parasitics -placement
set worst_pin_slew 0.0
foreach pin [get_pins -quiet {*.macro/addr0[*] *.macro/addr1[*] *.macro/csb* *.macro/web0 *.macro/wmask0[*]}] {
  set worst_pin_slew [expr {max($worst_pin_slew, [get_property $pin slew_max])}]
}
expect [expr {$worst_pin_slew <= $sram_slew}] [format "worst SRAM input slew %.3f ns, %.2f ns allowed" $worst_pin_slew $sram_slew]
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $stage_dir/worst_endpoints.rpt
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "place: path %7.3f ns from %s to %s" [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3 > $stage_dir/worst_path.rpt

# picture of the placed layout
set ::env(QT_QPA_PLATFORM) offscreen
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
save_image -resolution [expr {$die_width / 1600.0}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/$design.png

write_db $stage_dir/$design.odb
finish_stage place

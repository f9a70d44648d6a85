# Routing

source [file join [file dirname [info script]] setup.tcl]
set round [expr {[info exists ::env(ROUTE_ROUND)] ? $::env(ROUTE_ROUND) : "main"}]
set hold_margin 0.1
# The repair round after detailed routing repairs slew and capacitance this percentage below the limits, and hold with
# no margin, so that it changes as few routed nets as it can: rerouting 1,088 nets in a crowded street lengthened some
# of them past the slew limit (release 1.2, first routing).
set repair_round_margin 10
set sram_output_buffer sky130_fd_sc_hd__buf_8
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_gate_area 0.06

# Copy a macro LEF with a gate area on every input pin
proc antenna_lef {source target area} {
  set in [open $source]
  set text [read $in]
  close $in
  set count [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA $area ;" text]
  if {$count == 0} {
    error "no input pin found in $source"
  }
  file mkdir [file dirname $target]
  set out [open $target w]
  puts -nonewline $out $text
  close $out
  puts "route: $count input pins of [file tail $source] given a gate area of $area um2"
  return $target
}

# Extract both corners into SPEF files named after them, and time with the result
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  foreach {corner rules} [list slow $::rc_rules_max fast $::rc_rules_min] {
    extract_parasitics -ext_model_file $rules
    write_spef ${prefix}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Print the worst slack of each corner
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  }
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Three sessions: global (global route and its repair), main (global and detailed route of the repaired placement)
# and repair (what the extracted routes still show)
if {$round eq "global"} {
  load_design $build_dir/cts/$design.odb
} elseif {$round eq "main"} {
  load_design $stage_dir/${design}_global.odb
} else {
  load_design $stage_dir/${design}_routed.odb
}
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/gmap_flow.sdc
set_wire_parasitics
set_dont_use $dont_use
set_dont_use sky130_fd_sc_hd__and2_0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Give the SRAM inputs the gate area of the LEF copy that sign-off reads. The kit's LEF has none, so a long net into a
# macro would pass the antenna check here and still break the rule in the GDS.
set sram_antenna_lef [antenna_lef $sram_lef $build_dir/lib/[file tail $sram_lef] $antenna_gate_area]
foreach mterm [[[ord::get_db] findMaster $sram_master] getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry $antenna_gate_area
  }
}

# Keep met1 and met2 for pin access, since the street is dense with cells and the macro edges are crowded with pins.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

if {$round eq "global"} {

  # global route
  global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corners "route: global route"

  # Repair on the global routes with a quarter of the slew limit and a fifth of the capacitance limit in hand, since
  # the detailed routes come out longer.
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -sequence $repair_moves
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement

  # The incremental update of the global routes (global_route -end_incremental) stopped here with GRT-0228, an edge
  # usage of 65534 (below zero in 16 bits), and a full global route in the same session left the router rerouting
  # every net at the next antenna repair. The repaired placement is therefore written, and the next session routes
  # it from the start.
  write_db $stage_dir/${design}_global.odb
  finish_stage route

} elseif {$round eq "main"} {

  # global route of the repaired placement
  global_route -congestion_report_file $stage_dir/congestion_repaired.rpt -verbose
  global_connect
  estimate_parasitics -global_routing
  report_corners "route: repaired global route"

  # repair antennas on the global routes
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  check_antennas -report_file $stage_dir/antenna_global.rpt
  global_connect

  # detailed route
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

  # repair the antennas that the detailed routes still break
  for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  }
  check_antennas -report_file $stage_dir/antenna.rpt

  # Write the database before extraction, which drops the router's patches.
  write_db $stage_dir/${design}_routed.odb
  extract_corners $stage_dir/${design}_routed
  report_corners "route: detailed route"
  finish_stage route

} else {

  # time the routed database with its extracted parasitics
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/${design}_routed_$corner.spef
  }
  report_corners "route: before repair"

  # Leave setup out of the decision. What the routed database still misses is the flow's ECO reserve on the
  # interpolator outputs, a max_delay bound that sizing cannot meet, and sign-off times those paths
  # against the full period.
  set setup_slack [expr {[sta::worst_slack_scene slow max] * 1e9}]
  set hold_slack [expr {[sta::worst_slack_scene fast min] * 1e9}]
  set slew_misses [sta::max_slew_violation_count]
  set capacitance_misses [sta::max_capacitance_violation_count]
  set antenna_nets [check_antennas]
  puts [format "route: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses, %d antenna nets" \
    $setup_slack $hold_slack $slew_misses $capacitance_misses $antenna_nets]

  if {$slew_misses + $capacitance_misses + $antenna_nets == 0 && $hold_slack >= 0} {
    puts "route: nothing left to repair"
    write_db $stage_dir/$design.odb
    finish_stage route
    exit
  }

  # Record every cell's master and place, so that the wires of changed cells can be found
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair against the extracted parasitics with the buffers below size 8 barred. A new net has no wire of its own
  # until it is routed, so repair took a clkbuf_1, and then a clkbuf_4, for a 600 um net from a far-edge strip and left
  # 2.8 ns and then 1.07 ns of slew there. The delay cells are barred too: with the weak buffers gone, repair took
  # dlymetal6s2s_1 as its buffer, which left 1.0 ns of slew and a 0.34 ns setup miss in the compressor (release 1.2,
  # first routing). Setup is not repaired here: on this database the new routes of the nets that it resized came out
  # longer than its estimate, and the reserve paths lost 0.25 ns in that run.
  set weak_buffers {
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
  }
  global_route -start_incremental
  set_dont_use $weak_buffers
  repair_design -slew_margin $repair_round_margin -cap_margin $repair_round_margin
  unset_dont_use $weak_buffers

  # An SRAM output over its capacitance limit has a long route to its capture register, since the router went round
  # the crowded macro edge (pq_decode.memory_a dout1[24], 33.7 fF against 27.6 fF, release 1.2, first routing), and
  # repair leaves a macro pin as it is. A buffer beside the pin then drives the register.
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set capacitance_report [sta::redirect_string_end]
  foreach line [split $capacitance_report \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin]} continue
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set clearance [expr {$macro_halo + 2.0}]
    if {[$pin_box yMax] >= [$box yMax]} {
      set y [expr {[$box yMax] / double($dbu) + $clearance}]
    } elseif {[$pin_box yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] / double($dbu) - $clearance}]
    } elseif {[$pin_box xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] / double($dbu) - $clearance}]
    } else {
      set x [expr {[$box xMax] / double($dbu) + $clearance}]
    }
    regsub -all {[\[\]]+} "[$inst getName].${pin}_buffer" {_} buffer_name
    insert_buffer -buffer_cell $sram_output_buffer -load_pins $loads -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts "route: [$inst getName]/$pin over its capacitance limit, buffered at ([format %.1f $x], [format %.1f $y]) um"
  }
  repair_timing -hold -hold_margin 0.0

  # legalize with every unchanged cell locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # Take the wires off every net of a cell that repair added, resized or moved
  proc unroute_nets {nets} {
    foreach net $nets {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  unroute_nets [dict values $touched]
  puts "route: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
  global_connect

  # Route the changed nets. The router can stop with DRT-1231 on a pin without an access point on a net that repair did
  # not touch. The wires of that net then come off too, and the router runs again.
  for {set attempt 1} {1} {incr attempt} {
    set router_log $stage_dir/router_repair_$attempt.log
    if {![catch {tee -file $router_log [list detailed_route -output_drc $stage_dir/drc_repair.rpt -verbose 1]} message]} break
    set in [open $router_log]
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} [read $in]]
    close $in
    if {![llength $blocked] || $attempt == 3} {
      error $message
    }
    foreach {- pin} $blocked {
      unroute_nets [list [[sta::sta_to_db_pin [get_pins [string map {\\ {}} $pin]]] getNet]]
      puts "route: $pin has no access point, its net goes back to the router"
    }
  }

  # repair the antennas left
  for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $stage_dir/drc_repair.rpt -verbose 1
  }
  check_antennas -report_file $stage_dir/antenna_repair.rpt

  write_db $stage_dir/$design.odb
  extract_corners $stage_dir/$design
  report_corners "route: after repair"
  finish_stage route
}

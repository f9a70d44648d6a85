# Rounding ECO on the routed database

# Run this file as Tcl's source reads it, whole. OpenROAD reads a script in blocks while running it, so a change saved
# to the file during a run is read at the old offsets: in a trial of run r19 that printed a retry message from the
# middle of the router loop and stopped with invalid command name "}".
if {![info exists ::eco_read_whole]} {
  set ::eco_read_whole 1
  if {[catch {source [info script]} message options]} {
    puts "Error: [dict get $options -errorinfo]"
    exit 1
  }
  exit
}

source [file join [file dirname [info script]] setup.tcl]
set base_dir $::env(ECO_BASE_DIR)
set base_netlist $::env(ECO_BASE_NETLIST)
set eco_netlist $::env(ECO_NETLIST)
set diode_cell sky130_fd_sc_hd__diode_2
set decap_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set antenna_gate_area 0.06
set change_limit 300
# Setup repair of the edit aims this far above zero at placement, because routing cost run r14 0.15 ns more than the
# placement estimate showed.
set eco_setup_margin 0.3
# Slew and capacitance repair of the edit keeps this percentage below the limits at placement.
set eco_slew_margin 20
# A routed edit with less setup slack than this at the slow corner is repaired once more on its extracted parasitics.
set eco_route_margin 0.05
# Legalization that costs more setup slack than this is followed by another round of sizing.
set eco_legalize_margin 0.1
# Form of the incrementers (scripts/eco_cones.py --incrementer): AND, NAND and XNOR. NAND, NOR and XOR has one gate
# stage fewer, but its NOR gates of three and four inputs are slow at the slow corner, and it placed 0.27 ns worse and
# needed 44 more repair cells (run r19).
set incrementer [expr {[info exists ::env(ECO_INCREMENTER)] ? $::env(ECO_INCREMENTER) : "and-nand"}]

# The stage runs in two sessions, as the route stage does. The edit session edits, places, repairs and routes the base
# database and writes the routed edit with the state that the repair session reads. The repair session repairs what the
# extracted routes of the edit still miss, so it can be run again on its own from those files.
set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "edit"}]
if {$session ni {edit repair}} {
  error "eco: unknown session $session, expected edit or repair"
}

# Print the worst slack of each corner
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  }
  report_tns -digits 3
}

# Print the slew and capacitance misses
proc report_limits {stage} {
  puts [format "%s: %d slew and %d capacitance misses" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# Connect a pin to a net and remember both nets for rerouting
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# List a net's pins by cell and pin name
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Legalize the new cells with every base cell locked
proc legalize_new_cells {before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Base cells within this many micrometres of a new or resized cell may shift to make room (0: none may)
  set radius [expr {[info exists ::env(ECO_NEIGHBOUR_RADIUS)] ? $::env(ECO_NEIGHBOUR_RADIUS) : 0}]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed [$inst getLocation]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      set near 0
      if {$radius > 0 && ![[$inst getMaster] isBlock] && ![string match "TAP_*" $name] && ![string match "PHY_*" $name] &&
          ![regexp {__(s?df|s?dl|clk|conb|diode)} [[$inst getMaster] getName]] && ![string match "clk*" $name] &&
          ![string match "clock_pad*" $name]} {
        lassign [$inst getLocation] x y
        foreach place $changed {
          lassign $place cx cy
          if {abs($cx - $x) <= $radius * $dbu && abs($cy - $y) <= $radius * $dbu} {
            set near 1
            break
          }
        }
      }
      if {!$near} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Print the worst setup slack at the slow corner of the moved endpoints of each register bank
proc report_banks {stage} {
  set worst {}
  foreach connect $::eco_connects {
    lassign $connect name pin
    if {$name eq ""} continue
    set bank [regsub {\\?\[\d+\\?\]_reg$} $name {}]
    set sta_pin [get_pins -quiet "$name/$pin"]
    if {[llength $sta_pin] != 1} {
      error "eco: no single pin $name/$pin for the bank report"
    }
    set slack [get_property $sta_pin slack_max]
    if {![dict exists $worst $bank] || $slack < [dict get $worst $bank]} {
      dict set worst $bank $slack
    }
  }
  dict for {bank slack} $worst {
    puts [format "%s: %s worst setup slack %.3f ns" $stage $bank $slack]
  }
}

# Size for setup, holding every cell that is neither new nor a base gate that may be resized.
# In the edit session the incremental router can stop setup repair with GRT-0703 on a pin that a resize moved. The moves
# made so far stand, and the later steps still run. In the repair session a stop ends the stage.
proc size_for_setup {new_set loaded_drivers} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new_set $inst] && ![dict exists $loaded_drivers $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  if {$::session eq "edit"} {
    set code [catch {repair_timing -setup -setup_margin $::eco_setup_margin -sequence sizeup,buffer,clone \
      -skip_pin_swap -skip_buffer_removal} message options]
  } else {
    # Call the resizer's setup repair directly, because repair_timing makes the routes the parasitics source again on a
    # routed design. The arguments are those that repair_timing passes for the options above: margin, TNS end, passes,
    # iterations, repairs a pass, footprint, verbose, sequence, phases, then the skip flags (pin swap, cloning, size
    # down, buffering, buffer removal, last gasp, VT swap, critical VT swap).
    rsz::set_max_utilization 0.0
    set code [catch {rsz::repair_setup [sta::time_ui_sta $::eco_setup_margin] 1.0 10000 -1 1 0 0 sizeup,buffer,clone "" \
      1 0 0 0 1 0 0 0} message options]
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  if {$code && $::session eq "repair"} {
    return -options $options $message
  } elseif {$code} {
    puts "eco: setup repair stopped: $message"
  }
}

# Bar the delay cells and the weak buffers from slew repair, because it took dlymetal6s2s_1 and clkdlybuf4s18_2 as
# buffers on the rounding paths.
set slow_buffers {
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__dly* sky130_fd_sc_hd__clkdly*
}

# Hold every net that touches neither a new cell nor a base gate that may be resized, so that repair buffers no other
# base net, and return the held nets
proc hold_base_nets {new_set loaded_drivers} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set free 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new_set [$iterm getInst]] || [dict exists $loaded_drivers [$iterm getInst]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# Count the change against the base, and list it for the frozen check of sign-off
proc write_changes {path} {
  set block [ord::get_db_block]
  set cells_added 0
  set cells_moved 0
  set cells_removed 0
  set changes [open $path w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      incr cells_added
      puts $changes "added [[$inst getMaster] getName] $name"
    } elseif {[lindex [dict get $::before $name] 1] ne [$inst getLocation]} {
      incr cells_moved
      puts $changes "moved [[$inst getMaster] getName] $name"
    } elseif {[lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
      incr cells_moved
      puts $changes "resized [[$inst getMaster] getName] $name"
    }
  }
  dict for {name place} $::before {
    if {[$block findInst $name] eq "NULL"} {
      incr cells_removed
      puts $changes "removed [lindex $place 0] $name"
    }
  }
  close $changes
  puts "eco: $cells_added cells added, $cells_moved moved or resized, $cells_removed removed"
  expect [expr {$cells_added + $cells_moved <= $::change_limit}] "cells added and moved, [expr {$cells_added + $cells_moved}] of $::change_limit allowed"
}

# Take the wires off every net of a cell that is new, resized or moved since the record, and off every net whose pins
# changed since then, and return the number of nets
proc unroute_changed {before pins_before} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        dict set ::touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
      dict set ::touched [$net getName] 1
    }
  }
  set reroute {}
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend reroute $net
    }
  }
  unroute_nets $reroute
  return [llength $reroute]
}

# Take the wires off nets
proc unroute_nets {nets} {
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Route the changed nets, then repair the antennas of the rerouted nets.
# Where the router stops with DRT-1231 (a pin without an access point) on a net that still has its wires, they come off
# and the router runs again, three times at most. On a net that the router routes itself, which has no wires, it would
# stop the same way again, so the stage ends there. tee returns only the message ID, so the pins are read from the
# router's log.
proc route_changed {round} {
  set block [ord::get_db_block]
  set rerouted {}
  for {set attempt 1} {1} {incr attempt} {
    set router_log $::stage_dir/router_${round}_$attempt.log
    if {![catch {tee -file $router_log [list detailed_route -output_drc $::stage_dir/drc.rpt -verbose 1]} message options]} break
    if {$message ne "DRT-1231"} {
      return -options $options $message
    }
    set in [open $router_log]
    set blocked [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point$} [read $in]]
    close $in
    set pins [lsort -unique [lmap {line pin} $blocked {set pin}]]
    if {![llength $pins]} {
      error "eco: the router stopped with DRT-1231, but $router_log names no pin"
    }
    if {$attempt == 3} {
      error "eco: the router stopped with DRT-1231 on its third attempt, on [join $pins {, }]"
    }
    set nets {}
    foreach pin $pins {
      set separator [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$separator + 1}] end]]}]
      if {$iterm eq "NULL"} {
        error "eco: the router stopped with DRT-1231 on $pin, which is no pin of the database"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $nets [$net getName]]} continue
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        error "eco: $pin has no access point, and its net has no wires to take off, so the router would stop there again"
      }
      dict set nets [$net getName] $net
      puts "eco: $pin has no access point, the wires of [$net getName] come off and the router runs again"
    }
    unroute_nets [dict values $nets]
    set rerouted [dict merge $rerouted $nets]
  }
  if {$attempt > 1} {
    puts "eco: the router finished on attempt $attempt"
  }
  dict for {name net} $rerouted {
    if {[$net getWire] eq "NULL"} {
      error "eco: $name, whose wires came off for the router, is still unrouted"
    }
  }

  for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $::stage_dir/drc.rpt -verbose 1
  }
}

# Extract every corner into SPEF files and time with the slow and fast ones
proc extract_and_read {prefix} {
  set rc_rules_nom [file join [file dirname $::rc_rules_max] rules.openrcx.sky130A.nom.calibre]
  foreach {corner rules} [list slow $::rc_rules_max typical $rc_rules_nom fast $::rc_rules_min] {
    extract_parasitics -ext_model_file $rules
    write_spef ${prefix}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Return the worst setup slack of the slow corner in ns, and stop where the timer gives none
proc worst_setup {result} {
  set slack [sta::worst_slack_scene slow max]
  if {!($slack > -1.0 && $slack < 1.0)} {
    error "eco: no worst setup slack to read for $result at the slow corner (the timer gives $slack)"
  }
  return [expr {$slack * 1e9}]
}

# Remove fill and decap, and return their number
proc remove_fill {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# List the change, check the antennas, fill as the final stage does and write the routed edit into a folder.
# The fill takes no padding, so the padding of the tie cells comes off first. The files are written before
# extraction, which drops the router's patches.
proc write_result {folder} {
  file mkdir $folder
  write_changes $folder/eco_changes.txt
  set antenna_nets [check_antennas -report_file $::stage_dir/antenna.rpt]
  expect [expr {$antenna_nets == 0}] "$antenna_nets antenna nets"
  set_placement_padding -masters $::tie_cell -left 0 -right 0
  filler_placement -prefix FILL_ [concat $::decap_cells $::fill_cells]
  global_connect
  check_placement
  write_db $folder/$::design.odb
  write_def $folder/$::design.def
  write_verilog -remove_cells [concat $::decap_cells $::fill_cells $::tap_cell] $folder/$::design.v
  write_sdc -no_timestamp $folder/$::design.sdc
  puts "eco: database, DEF, netlist and SDC written to $folder"
}

# Copy an extracted SPEF file, taking the D_NET of each listed net from the first of the SPEF files of
# estimate_parasitics that holds it, and return how many nets each of those gave. Names are compared without their
# escapes, because the extraction escapes the dots as well.
proc merge_spef {extracted estimates nets merged} {
  # take the listed nets from the estimates
  set taken {}
  set lines {}
  set counts {}
  foreach estimate $estimates {
    set in [open $estimate]
    set keep 0
    set count 0
    while {[gets $in line] >= 0} {
      if {[string match {\*R_UNIT *} $line]} {
        set unit [spef_resistance_unit $line]
      } elseif {[string match {\*D_NET *} $line]} {
        regexp {^\*D_NET (\S+)} $line -> name
        set name [string map {\\ {}} $name]
        set keep [expr {[dict exists $nets $name] && ![dict exists $taken $name]}]
        if {$keep} {
          dict set taken $name 1
          incr count
        }
        set section ""
      }
      if {!$keep} continue
      if {[string match {\*RES*} $line]} {
        set section res
      } elseif {[string match {\**} $line]} {
        set section ""
      }
      lappend lines $unit $section $line
    }
    close $in
    lappend counts $count
  }
  if {[dict size $taken] != [dict size $nets]} {
    error "eco: [join $estimates { and }] hold [dict size $taken] of the [dict size $nets] nets to merge"
  }

  # copy the extraction without them
  set in [open $extracted]
  set out [open $merged w]
  set names {}
  set skip 0
  set header 1
  while {[gets $in line] >= 0} {
    if {$header && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    } elseif {[string match {\*R_UNIT *} $line]} {
      set extracted_unit [spef_resistance_unit $line]
    } elseif {[string match {\*D_NET *} $line]} {
      set header 0
      regexp {^\*D_NET (\S+)} $line -> name
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      set skip [dict exists $nets [string map {\\ {}} $name]]
    }
    if {!$skip} {
      puts $out $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $in

  # append the estimated nets in the extraction's resistance unit
  foreach {unit section line} $lines {
    if {$section eq "res" && [regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> index from to value]} {
      set line "$index $from $to [expr {$value * $unit / $extracted_unit}]"
    }
    puts $out $line
    if {$line eq "*END"} {
      puts $out ""
    }
  }
  close $out
  return $counts
}

# Return the resistance unit of a SPEF header line in ohms
proc spef_resistance_unit {line} {
  if {![regexp {^\*R_UNIT (\S+) (OHM|KOHM)$} $line -> value unit]} {
    error "eco: unknown SPEF resistance unit in '$line'"
  }
  return [expr {$value * ($unit eq "KOHM" ? 1000.0 : 1.0)}]
}

# Time the nets changed since the last record on their global routes and every other net on the first route's
# extraction. A changed net that the incremental global route left alone has no route of its own in the estimate,
# so it takes the placement estimate. Reading a SPEF file replaces the parasitics of every net, so the estimates are
# merged into a copy of the extracted files first.
proc estimate_changed_nets {} {
  set nets {}
  foreach name [dict keys $::touched] {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      dict set nets [string map {\\ {}} $name] 1
    }
  }
  estimate_parasitics -placement -spef_file $::stage_dir/estimate_placement.spef
  estimate_parasitics -global_routing -spef_file $::stage_dir/estimate_routes.spef
  foreach corner {slow fast} {
    set counts [merge_spef $::stage_dir/${::design}_first_$corner.spef \
      [list $::stage_dir/estimate_routes_$corner.spef $::stage_dir/estimate_placement_$corner.spef] $nets \
      $::stage_dir/estimate_merged_$corner.spef]
    read_spef -corner $corner $::stage_dir/estimate_merged_$corner.spef
  }
  est::set_parasitics_src placement
  puts [format "eco: %d changed nets timed on their global routes and %d on their placement" {*}$counts]
}

# Report a result's timing and write its worst paths into its folder
proc report_result {stage folder} {
  file mkdir $folder
  report_corners $stage
  report_banks $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3 > $folder/worst_setup.rpt
  report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 3 > $folder/worst_hold.rpt
}

# read the base database, or the routed edit, with its extracted parasitics
if {$session eq "edit"} {
  load_design $base_dir/final/$design.odb
  set spef_prefix $base_dir/final/$design
} else {
  load_design $stage_dir/${design}_first.odb
  set spef_prefix $stage_dir/${design}_first
}
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/gmap_flow.sdc
set_wire_parasitics
set_dont_use $dont_use
set_dont_use sky130_fd_sc_hd__and2_0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach corner {slow fast} {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}

# Drop the reserve that the flow kept on the interpolator outputs. The ECO spends it, and sign-off times these paths
# against the full period.
unset_path_exceptions -to [get_pins {boundary.limit_blend.value*_reg/D boundary.reciprocal_blend.value*_reg/D}]

# give the SRAM inputs the gate area of the sign-off LEF
foreach mterm [[[ord::get_db] findMaster $sram_master] getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry $antenna_gate_area
  }
}

if {$session eq "repair"} {

  # read the state of the edit session
  source $stage_dir/eco_state.tcl
  source $stage_dir/eco_edit.tcl
  set new_set {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set new_set $inst 1
    }
  }
  set loaded_drivers {}
  foreach name $resizable {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $name, a base gate that may be resized, is not in the routed edit"
    }
    dict set loaded_drivers $inst 1
  }

  # Repair once more where the first route misses the route margin or leaves a pin over the slew or capacitance
  # limits: in run r19 routing took 0.5 ns from the rounding paths and left three pins 0.03 ns over the slew limit.
  set routed_setup [worst_setup "the first route"]
  set routed_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: first route, worst setup slack %.3f ns against a margin of %.2f ns, %d slew and capacitance misses" \
    $routed_setup $eco_route_margin $routed_misses]
  set touched {}
  set repaired 0
  if {$routed_setup < $eco_route_margin || $routed_misses > 0} {
    set repaired 1

    # Write the first route as a result of its own, because the repair round can come out worse once it is routed and
    # extracted (attempt 3 of run r21: -0.129 ns before the round, -0.144 ns after it). Its SPEF files are those of the
    # edit session.
    set first_dir $stage_dir/first_route
    report_result "eco: first route" $first_dir
    write_result $first_dir
    foreach corner {slow typical fast} {
      file copy -force $stage_dir/${design}_first_$corner.spef $first_dir/${design}_$corner.spef
    }
    remove_fill
    set_placement_padding -masters $tie_cell -left 1 -right 1

    set before_round {}
    foreach inst [$block getInsts] {
      dict set before_round [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_round {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set pins_round [$net getName] [net_pins $net]
      }
    }

    # Repair with the placement as the parasitics source. repair_timing makes the routes the source on a routed
    # database, and the resizer then builds its buffer trees from the global routes, which the router only restores
    # from the guides of a routed net. On those it stopped with RSZ-0074 on nets that no step had changed, and on a net
    # that the router had routed afresh it crashed. The extracted parasitics stay on every net until repair changes it,
    # and a changed net is then estimated from its placement. Hold repair builds no buffer tree, so repair_timing
    # serves for it.
    global_route -start_incremental
    est::set_parasitics_src placement
    set held_nets [hold_base_nets $new_set $loaded_drivers]
    size_for_setup $new_set $loaded_drivers
    report_corners "eco: sized on the routes"
    set_dont_use $slow_buffers
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    unset_dont_use $slow_buffers
    report_limits "eco: slew repaired on the routes"
    repair_timing -hold -hold_margin 0.0
    foreach net $held_nets {
      $net setDoNotTouch 0
    }
    report_corners "eco: repaired on the routes"
    report_limits "eco: repaired on the routes"
    report_banks "eco: repaired on the routes"

    # Legalize what this repair changed, route it globally and time it on those routes. Legalization moved the resized
    # cells of attempt 3 up to 46 um from where repair had estimated them, so the placement estimate showed +0.023 ns
    # where the routed result came out at -0.144 ns. On the global routes it showed -0.164 ns. A second round of
    # sizing on those figures moved cells further and lost another 0.1 ns, so the round is not repeated.
    legalize_new_cells $before_round
    check_placement
    global_connect
    puts "eco: [unroute_changed $before_round $pins_round] nets to route again after repair on the routes"
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_second.rpt
    estimate_changed_nets
    report_corners "eco: repaired on global routes"
    report_limits "eco: repaired on global routes"
    report_banks "eco: repaired on global routes"
    global_connect
    route_changed second
  } else {
    puts "eco: the first route needs no repair"
  }
  # Write a repaired edit into a folder of its own, so that the result that is not kept remains for a look
  set result_dir [expr {$repaired ? "$stage_dir/repair_round" : $stage_dir}]
  write_result $result_dir

  # extract and time the result
  define_process_corner -ext_model_index 0 X
  extract_and_read $result_dir/$design
  report_result "eco: routed" $result_dir

  # Keep the first route where the repair round, routed and extracted, has less setup slack at the slow corner
  if {$repaired} {
    set repaired_setup [worst_setup "the repair round"]
    if {$repaired_setup < $routed_setup} {
      set kept_dir $first_dir
      set kept "the first route"
    } else {
      set kept_dir $result_dir
      set kept "the repair round"
    }
    set result_files [list $design.odb $design.def $design.v $design.sdc eco_changes.txt worst_setup.rpt worst_hold.rpt \
      ${design}_slow.spef ${design}_typical.spef ${design}_fast.spef]
    foreach file $result_files {
      file copy -force $kept_dir/$file $stage_dir/$file
    }
    puts [format "eco: kept %s, worst setup slack at the slow corner %.3f ns after the first route, %.3f ns after repair" \
      $kept $routed_setup $repaired_setup]
  }
  finish_stage eco
  exit
}

report_corners "eco: base"

# remove fill and decap
puts "eco: [remove_fill] fill and decap cells removed"

# Record every cell's master and place, and every net's pins
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# Write the database's connectivity for the cone comparison
set dump [open $stage_dir/database.txt w]
foreach inst [$block getInsts] {
  set fields [list inst [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend fields "[[$iterm getMTerm] getName]=[$net getName]"
  }
  if {[llength $fields] > 3} {
    puts $dump [join $fields \t]
  }
}
foreach bterm [$block getBTerms] {
  puts $dump [join [list port [$bterm getName] [string tolower [$bterm getIoType]] [[$bterm getNet] getName]] \t]
}
close $dump

# compare the netlists and find the cones to copy
set edit $stage_dir/eco_edit.tcl
exec python3 $flow_dir/../scripts/eco_cones.py --liberty $slow_lib $sram_lib --base $base_netlist --eco $eco_netlist \
  --database $stage_dir/database.txt --out $edit --incrementer $incrementer \
  --dont-use {*}$dont_use sky130_fd_sc_hd__and2_0 >@ stdout 2>@ stderr
source $edit

# Resolve a reference of the edit to a net, creating new nets on first use
set touched {}
set new_nets {}
proc edit_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $::new_nets $name]
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
      }
      return [$iterm getNet]
    }
  }
  error "eco: unknown reference $reference"
}

# add the new registers as scan flops
set added {}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master connections neighbours
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flops $master]] $name]
  lappend added $inst
  lappend new_registers [list $inst $neighbours]
}
foreach register $eco_registers {
  lassign $register name master connections
  set inst [$block findInst $name]
  foreach {pin reference} $connections {
    rewire [$inst findITerm $pin] [edit_net $reference]
  }
}

# add the copied gates
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin reference} $connections {
    rewire [$inst findITerm $pin] [edit_net $reference]
  }
  lappend added $inst
}

# Move the changed endpoints to the new cones, keeping the old nets for the sweep
set old_nets {}
foreach connect $eco_connects {
  lassign $connect name pin reference
  if {$name eq ""} {
    set bterm [$block findBTerm $pin]
    lappend old_nets [$bterm getNet]
    $bterm disconnect
    $bterm connect [edit_net $reference]
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  rewire $iterm [edit_net $reference]
}
puts "eco: [llength $eco_registers] registers and [llength $eco_cells] gates added, [llength $eco_connects] endpoints moved"

# Sweep the cells that drove only the old cones
set removed_cells 0
set nets $old_nets
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[catch {$net getName}]} continue
    if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} continue
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {__(s?df|s?dl|conb)} [$master getName]] || [$inst isDoNotTouch]} continue
      set outputs_used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set outputs_used 1
        }
      }
      if {$outputs_used} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set ::touched [[$iterm getNet] getName] 1
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
    if {[llength [$net getITerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  set nets $next
}
puts "eco: $removed_cells cells swept"

# Place each new cell at the mean of its loads and drivers, those that stay first, then those that are new as well
proc linked_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend pins $other
      }
    }
  }
  return $pins
}

set location {}
foreach inst $added {
  dict set location $inst {}
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set points {}
    foreach other [linked_pins $inst] {
      set other_inst [$other getInst]
      if {[dict exists $location $other_inst]} {
        if {$pass > 0 && [llength [dict get $location $other_inst]]} {
          lappend points [dict get $location $other_inst]
        }
      } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
        lappend points [lrange [$other getAvgXY] 1 2]
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
      dict set location $inst [list $x $y]
    }
  }
}
foreach inst $added {
  if {![llength [dict get $location $inst]]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}[lmap value [dict get $location $inst] {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}

# Trace the scan chains from their ports, through buffers, to each scan input or port
proc chain_successor {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set buffers {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
          return $iterm
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        foreach bterm [$output getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            return $iterm
          }
        }
        lappend buffers $output
      }
    }
    set nets $buffers
  }
  return ""
}

set chains {}
set chain_of {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set members {}
  set iterm [chain_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$iterm ne "" && [[$iterm getMTerm] getName] eq "SCD"} {
    set inst [$iterm getInst]
    lappend members [list $inst $iterm]
    dict set chain_of $inst $chain
    set iterm [chain_successor [[$inst findITerm Q] getNet]]
  }
  if {$iterm eq ""} {
    error "eco: scan chain $chain does not reach scan_out"
  }
  lappend chains [concat $members [list [list "" $iterm]]]
}
puts "eco: [llength $chains] scan chains of [join [lmap members $chains {expr {[llength $members] - 1}}] {, }] flops"

# Clock each new register from the leaf of the register on the same clock that stands nearest to the register's loads,
# move it beside that register, and stitch it into the shortest chain after the chain flop nearest to it.
foreach entry $new_registers {
  lassign $entry inst neighbours
  set points {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {[dict exists $location $load]} {
      lappend points [dict get $location $load]
    } else {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set best ""
  foreach name $neighbours {
    set other [$block findInst $name]
    if {$other eq "NULL"} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock neighbour of [$inst getName] in the database"
  }
  rewire [$inst findITerm CLK] [[$best findITerm CLK] getNet]
  lassign [$best getLocation] x y
  $inst setLocation $x $y
  dict set location $inst [list $x $y]
  puts [format "eco: %s clocked from %s beside %s at (%.1f, %.1f)" [$inst getName] [[[$best findITerm CLK] getNet] getName] \
    [$best getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set lengths [lmap members $chains {expr {[llength $members] - 1}}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set nearest ""
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lindex $lengths $chain] != $shortest} continue
    set members [lindex $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [[lindex $members $index 0] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [list $chain $index]
        set nearest_distance $distance
      }
    }
  }
  lassign $nearest chain index
  set members [lindex $chains $chain]
  set flop [lindex $members $index 0]
  set successor [lindex $members [expr {$index + 1}] 1]
  rewire [$inst findITerm SCD] [$successor getNet]
  rewire [$inst findITerm SCE] [[$flop findITerm SCE] getNet]
  rewire $successor [[$inst findITerm Q] getNet]
  set members [linsert $members [expr {$index + 1}] [list $inst [$inst findITerm SCD]]]
  lset members [expr {$index + 2}] 1 $successor
  lset chains $chain $members
  puts [format "eco: %s stitched into chain %d after %s, now %d flops" [$inst getName] $chain [$flop getName] [expr {[llength $members] - 1}]]
}
global_connect

legalize_new_cells $before

# Time the edit with placement estimates on every net. Sign-off extraction of the routed result follows at the end.
estimate_parasitics -placement
report_corners "eco: edited, placement estimate"

# Print when the carry of each incremented bank arrives
proc report_carries {stage} {
  foreach entry $::eco_carries {
    lassign $entry bank reference
    set net [edit_net $reference]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == output"] {
      puts [format "%s: carry of %s on %s arrives at %.3f ns" $stage $bank [$net getName] \
        [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
    }
  }
}
report_carries "eco: edited"

report_banks "eco: edited"
report_checks -path_delay max -corner slow -digits 3 -fields {slew capacitance fanout} > $stage_dir/edited_setup.rpt
report_checks -path_delay min -corner fast -digits 3 > $stage_dir/edited_hold.rpt

# Hold every net without a new cell, so that repair can buffer no base net
set new_set {}
foreach inst $added {
  dict set new_set $inst 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_set [$iterm getInst]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Hold every base cell except the gates that drive a new cell, whose load the edit raised
set loaded_drivers {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach driver [$net getITerms] {
      set other [$driver getInst]
      if {[$driver isOutputSignal] && ![dict exists $new_set $other] && ![[$other getMaster] isBlock] &&
          ![regexp {__(s?df|s?dl|conb)} [[$other getMaster] getName]]} {
        dict set loaded_drivers $other 1
      }
    }
  }
}

# Free the five gate levels in front of those as well, so that sizing can win back on the base adder what the
# added load costs there
set front [dict keys $loaded_drivers]
for {set level 1} {$level <= 5} {incr level} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach driver [$net getITerms] {
        set other [$driver getInst]
        if {[$driver isOutputSignal] && ![dict exists $new_set $other] && ![dict exists $loaded_drivers $other] &&
            ![[$other getMaster] isBlock] && ![regexp {__(s?df|s?dl|conb)} [[$other getMaster] getName]]} {
          dict set loaded_drivers $other 1
          lappend next $other
        }
      }
    }
  }
  set front $next
}
puts "eco: [dict size $loaded_drivers] base gates that drive new cells, or lie up to five levels in front, may be resized"

# Free their output nets too, so that repair can buffer or clone on the path to the new cells
foreach inst [dict keys $loaded_drivers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}

# Size the new cells for setup, with buffers and clones on their paths, repair slew and capacitance where that left a
# net over the limits, and size again.
size_for_setup $new_set $loaded_drivers
report_corners "eco: sized"

# The margins allow for routing: in run r16 a base net that the edit loaded came out of routing at 0.767 ns of slew,
# over the 0.75 ns limit, where the placement estimate had kept it under 90% of the limit.
set_dont_use $slow_buffers
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
unset_dont_use $slow_buffers
report_corners "eco: slew repaired"
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_set $inst 1
  }
}
size_for_setup $new_set $loaded_drivers
report_corners "eco: sized again"

# Sizing may have taken a cell that slew repair had chosen, so slew and capacitance are repaired once more.
set_dont_use $slow_buffers
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
unset_dont_use $slow_buffers
report_corners "eco: slew repaired again"

# Repair hold at the fast corner on the new paths alone, with no margin beyond the SDC's hold uncertainty
repair_timing -hold -hold_margin 0.0
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_corners "eco: repaired"
set repaired_setup [expr {[sta::worst_slack_scene slow max] * 1e9}]
report_carries "eco: repaired"
report_banks "eco: repaired"
report_checks -path_delay max -corner slow -digits 3 -fields {slew capacitance fanout} > $stage_dir/repaired_setup.rpt

# legalize what repair added or resized
legalize_new_cells $before
check_placement
global_connect

# Legalization moves what repair added or resized, which cost run r19 0.4 ns on the reciprocal bank before routing.
# Where it costs more than eco_legalize_margin, time the legal placement, size once more and legalize again. With the
# room that the base keeps it cost 0.05 ns, and sizing again then moved cells once more and lost 0.12 ns (run r21).
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_set $inst 1
  }
}
estimate_parasitics -placement
report_corners "eco: legalized"
report_banks "eco: legalized"
set legalize_cost [expr {$repaired_setup - [sta::worst_slack_scene slow max] * 1e9}]
if {$legalize_cost > $eco_legalize_margin} {
  set held_nets [hold_base_nets $new_set $loaded_drivers]
  size_for_setup $new_set $loaded_drivers
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  legalize_new_cells $before
  check_placement
  global_connect
  estimate_parasitics -placement
  report_corners "eco: sized after legalization"
  report_banks "eco: sized after legalization"
} else {
  puts [format "eco: legalization cost %.3f ns, so the placement is not sized again" $legalize_cost]
}

# count and list the change
write_changes $stage_dir/eco_changes.txt

# Stop here when only the placed edit is wanted
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placement"} {
  write_db $stage_dir/placed.odb
  puts "eco: stopped after placement, as ECO_STOP asks"
  exit
}

# Take the wires off every net of a new, resized or moved cell, and off every net whose pins changed, and route them
puts "eco: [unroute_changed $before $pins_before] nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
global_connect
route_changed first

# Write the routed edit before extraction, which drops the router's patches, and the state that the repair session
# reads: every base cell's master and place, and the base gates that may be resized.
write_db $stage_dir/${design}_first.odb
set state [open $stage_dir/eco_state.tcl w]
puts $state [list set before $before]
puts $state [list set resizable [lmap inst [dict keys $loaded_drivers] {$inst getName}]]
close $state

# extract and time the first route
define_process_corner -ext_model_index 0 X
extract_and_read $stage_dir/${design}_first
report_corners "eco: first route"
report_banks "eco: first route"
finish_stage eco

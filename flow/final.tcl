# Final database and hand-off views

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/gmap_flow.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the free sites with decap cells, and the gaps too narrow for one with plain fill. The prefix lets a later ECO
# find and remove both kinds, since the decap cells are not of the filler class.
set decap_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect
check_placement

# count cells and area
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match FILL_* [$inst getName]]} {
    set kind fill
  } elseif {$name in [list $tap_cell $endcap_cell]} {
    set kind tap
  } else {
    set kind logic
  }
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / ($dbu * $dbu)}]
dict for {kind count} $counts {
  puts [format "final: %-5s %6d cells, %10.0f um2, %5.1f%% of the core" $kind $count [dict get $areas $kind] [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
puts [format "final: utilization %.1f%% (logic, taps and macros over the core)" [expr {100.0 * ([dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]]

# Write the database, DEF and netlist before extraction, which drops the router's patches.
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_cell] $stage_dir/$design.v
write_sdc -no_timestamp $stage_dir/$design.sdc
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
puts "final: database, DEF, netlist, SDC and LEF written"

# Take a picture with the power grid hidden, so that cells and macros show
set ::env(QT_QPA_PLATFORM) offscreen
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
save_image -resolution [expr {$die_width / 1600.0}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/$design.png

# extract each corner for the hand-off
define_process_corner -ext_model_index 0 X
set rc_rules_nom [file join [file dirname $rc_rules_max] rules.openrcx.sky130A.nom.calibre]
foreach {corner rules} [list slow $rc_rules_max typical $rc_rules_nom fast $rc_rules_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $stage_dir/${design}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/${design}_$corner.spef
}

# report the extracted timing
foreach corner {slow fast} {
  puts [format "final: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
report_tns -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3 > $stage_dir/worst_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 3 > $stage_dir/worst_hold.rpt

# The stage writes no timing view. With both corners loaded, a view written here for the fast corner would hold the
# slow corner's delays, so make views writes each corner's view in a session of its own.

finish_stage final

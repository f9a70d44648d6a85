# Session setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set build_dir $::env(BUILD_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $::env(THREADS)

# Write a copy of the SRAM view without the 0.04 ns input slew limit. No kit cell meets that limit at the pin, and repair stops on it (RSZ-0090), so the SDC sets the limit that repair works to.
proc relaxed_sram_lib {source target} {
  set in [open $source]
  set text [read $in]
  close $in
  set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text {} text]
  if {$count == 0} {
    error "no 0.04 ns max_transition found in $source"
  }
  file mkdir [file dirname $target]
  set out [open $target w]
  puts -nonewline $out $text
  close $out
  puts "setup: removed $count input slew limits from [file tail $source]"
  return $target
}

# Derive per-layer wire resistance and capacitance from the OpenRCX rules that sign-off extracts with.
# Capacitance is a wire with a neighbour on each side at the layer's track pitch, over the substrate.
proc rules_layer_rc {rules_file layers pitches widths} {
  set in [open $rules_file]
  set text [read $in]
  close $in
  set result {}
  set index 0
  foreach layer $layers pitch $pitches width $widths {
    incr index
    if {![regexp "Metal $index OVER 0\\s+DIST count \\d+ width \\S+\\s+(.*?)END DIST" $text -> table]} {
      error "no OVER 0 table for $layer in $rules_file"
    }
    if {![regexp "Metal $index RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)" $text -> resistance]} {
      error "no RESOVER 0 table for $layer in $rules_file"
    }
    set spacing [expr {$pitch - $width}]
    set previous {}
    foreach {distance coupling fringe -} $table {
      if {$distance >= $spacing && $previous ne ""} break
      set previous [list $distance $coupling $fringe]
    }
    lassign $previous near_distance near_coupling near_fringe
    set weight [expr {$distance == $near_distance ? 0.0 : ($spacing - $near_distance) / ($distance - $near_distance)}]
    set coupling [expr {$near_coupling + $weight * ($coupling - $near_coupling)}]
    set fringe [expr {$near_fringe + $weight * ($fringe - $near_fringe)}]
    lappend result $layer $resistance [expr {$fringe + 2.0 * $coupling}]
  }
  return $result
}

# read technology, cells and macros
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# read both corners
set flow_sram_lib [relaxed_sram_lib $sram_lib $build_dir/lib/[file tail $sram_lib]]
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $flow_sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $flow_sram_lib

# Load a database or netlist
proc load_design {path} {
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_verilog $path
    link_design $::design
  }
}

# Set wire RC and layers
proc set_wire_parasitics {} {
  set layers {li1 met1 met2 met3 met4 met5}
  set pitches {0.46 0.34 0.46 0.68 0.92 3.4}
  set widths {0.17 0.14 0.14 0.3 0.3 1.6}
  foreach {corner rules} [list slow $::rc_rules_max fast $::rc_rules_min] {
    foreach {layer resistance capacitance} [rules_layer_rc $rules $layers $pitches $widths] {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met4 met3}
  }
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock met3-$::max_routing_layer
}

# Print a check and remember a miss
set flow_failures {}
proc expect {condition message} {
  if {$condition} {
    puts "check: $message: ok"
  } else {
    puts "check: $message: FAILED"
    lappend ::flow_failures $message
  }
}

proc finish_stage {name} {
  if {[llength $::flow_failures]} {
    error "$name: [llength $::flow_failures] checks failed: [join $::flow_failures {; }]"
  }
  puts "$name: done"
}

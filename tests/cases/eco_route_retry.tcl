# Router retry of the ECO stage

set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
source $flow_dir/config.tcl
set stage_dir [file normalize $::env(STAGE_DIR)]
file mkdir $stage_dir
set_thread_count $::env(THREADS)
set diode_cell sky130_fd_sc_hd__diode_2
set failures {}

# Judge a case by the error that route_changed raised, or by its absence
proc judge {name code message expected} {
  if {$expected eq ""} {
    set passed [expr {$code == 0}]
  } else {
    set passed [expr {$code == 1 && [string match $expected $message]}]
  }
  puts "route_retry: $name: [expr {$code ? "stopped: $message" : "finished"}]"
  if {$passed} {
    puts "route_retry: $name: PASS"
  } else {
    puts "route_retry: $name: FAIL, expected [expr {$expected eq "" ? "the router to finish" : "a stop matching '$expected'"}]"
    lappend ::failures $name
  }
}

# Report the nets that have no wires
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# read the router step of the ECO stage
set in [open $flow_dir/eco.tcl]
set command ""
set found {}
foreach line [split [read $in] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^proc (unroute_nets|route_changed) } $command -> name]} {
    eval $command
    lappend found $name
  }
  set command ""
}
close $in
if {[llength $found] != 2} {
  error "route_retry: flow/eco.tcl defines [join $found { and }], not unroute_nets and route_changed"
}

# Route a small block of kit cells
set netlist [open $stage_dir/retry.v w]
puts $netlist {module retry (input clk, input a, input b, output y);
  wire n1, n2, q;
  sky130_fd_sc_hd__nand2_1 u1 (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__inv_1 u2 (.A(n1), .Y(n2));
  sky130_fd_sc_hd__dfxtp_1 r1 (.CLK(clk), .D(n2), .Q(q));
  sky130_fd_sc_hd__buf_1 u3 (.A(q), .X(y));
endmodule}
close $netlist
read_lef $tech_lef
read_lef $cell_lef
read_liberty $slow_lib
read_verilog $stage_dir/retry.v
link_design retry
initialize_floorplan -die_area {0 0 40 30} -core_area {5 5 35 25} -site $site
source $platform_dir/make_tracks.tcl
place_pins -hor_layers met3 -ver_layers met2
global_placement -skip_initial_place -density 0.5
detailed_placement
set_routing_layers -signal met1-met4
global_route
detailed_route -verbose 0
set block [ord::get_db_block]
puts "route_retry: block of [llength [$block getInsts]] cells routed, [llength [unrouted_nets]] nets without wires"

# Let the router stop with the messages given before it runs, as it writes them
rename detailed_route router
set stops {}
proc detailed_route {args} {
  if {[llength $::stops]} {
    set message [lindex $::stops 0]
    set ::stops [lrange $::stops 1 end]
    utl::error DRT 1231 $message
  }
  router {*}$args
}

# A DRT-1231 line that names no pin must stop the step.
set stops {"Pin access failed"}
set code [catch {route_changed unparsed} message]
judge "unparsed message" $code $message "*names no pin"

# A pin that the database does not hold must stop the step.
set stops {"Pin u9/A does not have access point"}
set code [catch {route_changed unknown} message]
judge "unknown pin" $code $message "*no pin of the database"

# A third stop must end the retry, after the wires of the first two nets came off.
set stops {"Pin r1/Q does not have access point" "Pin u2/Y does not have access point" "Pin u1/Y does not have access point"}
set code [catch {route_changed third} message]
judge "third stop" $code $message "*third attempt*"
puts "route_retry: nets without wires: [unrouted_nets]"

# After one stop on a routed net, its wires come off and the router finishes, routing it again with the two nets above.
set stops {"Pin u3/X does not have access point"}
set code [catch {route_changed retried} message]
judge "one stop on a routed net" $code $message ""
if {[llength [unrouted_nets]]} {
  puts "route_retry: nets still without wires: [unrouted_nets]"
  lappend failures "nets left unrouted"
}

# Place a new inverter half outside the die on a routed net, as the ECO would, so that its input has no access point.
# The router then routes that net, which has no wires left, and the step must stop at once.
rename detailed_route {}
rename router detailed_route
global_route -start_incremental
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] blocked]
$inverter setOrient R0
$inverter setLocation 39800 13600
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect [$block findNet n1]
global_route -end_incremental
set code [catch {route_changed blocked} message]
judge "pin without an access point" $code $message "*blocked/A has no access point, and its net has no wires*"

if {[llength $failures]} {
  error "route_retry: FAIL ([join $failures {, }])"
}
puts "route_retry: PASS"

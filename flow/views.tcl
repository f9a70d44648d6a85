# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set source_dir $::env(VIEW_SOURCE)
set view_dir $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
set_thread_count $::env(THREADS)
puts "views: $step from $source_dir"

proc corner_lib {corner} {
  return $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
}

switch $step {
  abstract {
    read_db $source_dir/$design.odb
    set block [ord::get_db_block]

    # write the abstract with its met5 supply pins
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    # Leave the fill, decap, tap and end-cap cells out of the logical netlist, as the final stage does. The
    # netlist with supply pins keeps all but the fill, because the others connect to the rails.
    set physical {}
    set fill {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match FILL_* [$inst getName]] || [$master getName] in [list $tap_cell $endcap_cell]} {
        dict set physical [$master getName] 1
      }
      if {[$master getType] eq "CORE_SPACER"} {
        dict set fill [$master getName] 1
      }
    }
    write_verilog -remove_cells [dict keys $physical] $view_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells [dict keys $fill] $view_dir/${design}_power.v
    puts "views: abstract and netlists written, [dict size $physical] masters left out of $design.v and [dict size $fill] out of ${design}_power.v"
  }

  constraints {
    set mode $::env(VIEW_MODE)
    set corners $::env(VIEW_CORNERS)

    # time the final database at every corner, as sign-off does
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [corner_lib $corner]
      read_liberty -corner $corner $sram_lib
    }
    read_db $source_dir/$design.odb
    foreach corner $corners {
      read_spef -corner $corner $view_dir/${design}_$corner.spef
    }

    # The mode's files place the port budgets at the mean clock arrival, which needs the built tree.
    set ::clock_tree_built 1
    foreach file [split $::env(VIEW_SDC) ,] {
      puts "views: reading $file"
      read_sdc $file
    }
    write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
    puts "views: constraints of mode $mode written"
  }

  model {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set model $view_dir/${design}_$corner.lib

    # Drop the driving cell of each clock port. write_timing_model would otherwise add the clock driver's delay to
    # every arc, and the chip's own clock tree takes its place.
    set in [open $view_dir/${design}_$mode.sdc]
    set lines [split [read $in] \n]
    close $in
    set clock_ports {}
    foreach line $lines {
      if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
        lappend clock_ports $port
      }
    }
    set kept {}
    foreach line $lines {
      if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        puts "views: model without the driving cell of $port"
        continue
      }
      lappend kept $line
    }
    if {[llength $kept] == [llength $lines]} {
      error "no driving cell of a clock port found in ${design}_$mode.sdc"
    }
    file mkdir $view_dir/work
    set model_sdc $view_dir/work/${design}_${mode}_model.sdc
    set out [open $model_sdc w]
    puts -nonewline $out [join $kept \n]
    close $out

    # time one corner alone, so that the model gets this corner's delays
    read_liberty [corner_lib $corner]
    read_liberty $sram_lib
    read_db $source_dir/$design.odb
    read_spef $view_dir/${design}_$corner.spef
    read_sdc $model_sdc

    # find the port arcs that pass through a macro
    set srams [get_cells * -filter "ref_name == $sram_master"]
    set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
    set through {}
    foreach port [get_ports *] {
      set paths [concat [find_timing_paths -from $port -to $sram_inputs -path_delay min_max] \
        [find_timing_paths -from $srams -to $port -path_delay min_max]]
      if {[llength $paths]} {
        lappend through [get_full_name $port]
      }
    }

    # Find the clock tree arcs that end at a macro clock pin
    sta::redirect_string_begin
    report_clock_latency
    set latency [sta::redirect_string_end]
    set sram_names [lmap inst $srams {get_full_name $inst}]
    set sinks {}
    foreach {- pin} [regexp -all -inline {network latency (\S+)} $latency] {
      if {[file dirname $pin] in $sram_names} {
        lappend sinks $pin
      }
    }
    set sinks [lsort -unique $sinks]

    write_timing_model -library_name ${design}_$corner -cell_name $design $model.raw

    # Mark the model as an estimate where it rests on the SRAM view, which is characterized at typical only.
    set notes {}
    if {[llength $through]} {
      set groups [lsort -unique [lmap name $through {regsub {\[\d+\]$} $name {[*]}}]]
      lappend notes "the arcs of [join $groups {, }] pass through an SRAM"
    }
    if {[llength $sinks]} {
      lappend notes "one or both clock tree arcs take the latency to the SRAM clock pin [join $sinks {, }]"
    }
    if {[llength $notes]} {
      set remark "Estimate at $corner: [join $notes { and }], and the SRAM Liberty is characterized at typical only."
    } else {
      set remark "No arc at $corner passes through an SRAM or ends at its clock pin, so none rests on its typical-only Liberty."
    }
    set summary "Timing model of $design in mode $mode at $corner, written from the final database by flow/views.tcl. $remark"
    set in [open $model.raw]
    set text [read $in]
    close $in
    if {![regexp -indices {comment\s*:\s*"";} $text place]} {
      error "no empty comment attribute in [file tail $model].raw"
    }
    set text [string replace $text {*}$place "comment : \"$summary\";"]

    # Turn the supply ports, which the model lists as inputs, into supply pins at the corner's voltage.
    regexp {_(\d)v(\d+)$} $corner -> volts hundredths
    set maps {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      switch [$bterm getSigType] {
        POWER {
          set type primary_power
          set voltage $volts.$hundredths
        }
        GROUND {
          set type primary_ground
          set voltage 0.00
        }
        default continue
      }
      set name [$bterm getName]
      append maps "  voltage_map ($name, $voltage);\n"
      set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      if {![regexp -indices $pattern $text place]} {
        error "no port $name in [file tail $model].raw"
      }
      set text [string replace $text {*}$place "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"]
    }
    if {![regexp -indices {nom_voltage\s*:\s*[0-9.]+;\n} $text place]} {
      error "no nom_voltage in [file tail $model].raw"
    }
    set text [string replace $text [lindex $place 1] [lindex $place 1] "\n$maps"]
    set out [open $model w]
    puts $out "/* $remark */"
    puts -nonewline $out $text
    close $out
    file delete $model.raw
    puts "views: $remark"
    puts "views: timing model written to [file tail $model]"
  }

  default {
    error "unknown step $step"
  }
}

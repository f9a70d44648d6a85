# Read back the hand-off views

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set view_dir $::env(VIEW_DIR)
set check $::env(VIEW_CHECK)
set corners $::env(VIEW_CORNERS)
set failures {}

proc judge {name passed detail} {
  if {$passed} {
    puts "views-check: $name: ok ($detail)"
  } else {
    puts "views-check: $name: FAILED ($detail)"
    lappend ::failures $name
  }
}

# Run a command and count the warnings and errors that it logs, less those with a message ID in accepted
proc logged {name command {accepted {}}} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    puts "views-check: $name: $message"
  }
  set count $failed
  foreach line [split $text \n] {
    if {![regexp {^(\[WARNING|\[ERROR|Warning|Error)} $line]} continue
    if {[regexp {^\[\w+ ([A-Z]+-\d+)\]} $line -> id] && $id in $accepted} continue
    incr count
  }
  return $count
}

proc corner_lib {corner} {
  return $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
}

# Expand the pin order into {pin edge} pairs from north to south
proc pin_order {path} {
  set in [open $path]
  gets $in
  set rows {}
  while {[gets $in line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend rows [split [string trim $line] ,]
    }
  }
  close $in
  set pins {}
  foreach row [lsort -index 1 [lsort -integer -index 3 $rows]] {
    lassign $row group edge
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $group -> base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend pins "$base\[$bit\]" $edge
      }
    } else {
      lappend pins $group $edge
    }
  }
  return $pins
}

set order_file $view_dir/[file tail $pin_order_file]
if {![file exists $order_file]} {
  puts "views-check: FAIL (no $order_file)"
  exit 1
}
set pins [pin_order $order_file]
puts "views-check: $check in $view_dir"

switch $check {
  abstract {
    # read the abstract over the kit's technology
    read_lef $tech_lef
    set errors [logged lef {read_lef $view_dir/$design.lef}]
    set master [[ord::get_db] findMaster $design]
    judge lef_read [expr {$errors == 0 && $master ne "NULL"}] "$errors warnings or errors, macro $design [expr {$master eq "NULL" ? "missing" : "found"}]"
    if {$master eq "NULL"} {
      puts "views-check: FAIL ([join $failures {, }])"
      exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    puts [format "views-check: %s is %.2f by %.2f um, class %s" $design [expr {$width / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [$master getType]]

    # supply pins on the met5 straps
    foreach {net use} {VDD POWER VSS GROUND} {
      set mterm [$master findMTerm $net]
      set straps 0
      if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met5"} {
              incr straps
            }
          }
        }
      }
      judge supply_$net [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && $straps > 0}] \
        "[expr {$mterm eq "NULL" ? "no pin" : "[$mterm getSigType], $straps met5 shapes"}]"
    }

    # signal pins against the pin order, edge and north-to-south order
    set misses {}
    set previous {west {} east {}}
    foreach {pin edge} $pins {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} {
        lappend misses "$pin missing"
        continue
      }
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set on_edge [expr {$edge eq "west" ? [$box xMin] == 0 : [$box xMax] == $width}]
      set y [$box yMin]
      set last [dict get $previous $edge]
      if {!$on_edge || ($last ne "" && $y >= $last)} {
        lappend misses "$pin off its place on the $edge edge"
      }
      dict set previous $edge $y
    }
    set signal_count [expr {[llength [$master getMTerms]] - 2}]
    if {$signal_count != [llength $pins] / 2} {
      lappend misses "$signal_count signal pins in the abstract, [expr {[llength $pins] / 2}] in the pin order"
    }
    judge pin_order [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join [lrange $misses 0 4] {; }] : "[expr {[llength $pins] / 2}] pins on their edges in the order of [file tail $pin_order_file]"}]

    # obstructions over the routing layers
    set layers {}
    foreach box [$master getObstructions] {
      dict incr layers [[$box getTechLayer] getName]
    }
    judge obstructions [expr {[dict size $layers] > 0}] "[dict size $layers] layers: [lsort [dict keys $layers]]"
  }

  liberty {
    foreach corner $corners {
      set file $view_dir/${design}_$corner.lib
      if {![file exists $file]} {
        judge liberty_$corner 0 "no $file"
        continue
      }

      # read the model and find its cell
      set errors [logged liberty {read_liberty $file}]
      set found 0
      foreach {pin edge} $pins {
        if {[llength [get_lib_pins -quiet ${design}_$corner/$design/$pin]]} {
          incr found
        }
      }
      judge liberty_$corner [expr {$errors == 0 && $found == [llength $pins] / 2}] "$errors warnings or errors, $found of [expr {[llength $pins] / 2}] ports in cell $design"

      # Check the corner's operating point and the estimate remark, since a session with several corners writes the
      # slow corner's figures into every model.
      set in [open $file]
      set first [gets $in]
      set text [read $in]
      close $in
      regexp {^(ss|tt|ff)_(n?\d+)C_(\d)v(\d+)$} $corner -> - temperature volts hundredths
      set temperature [expr {[string index $temperature 0] eq "n" ? -[scan [string range $temperature 1 end] %d] : [scan $temperature %d]}]
      set voltage "$volts.$hundredths"
      set point_ok [expr {[regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> found_temperature] && $found_temperature == $temperature \
        && [regexp {nom_voltage\s*:\s*([\d.]+)} $text -> found_voltage] && $found_voltage == $voltage}]
      set remark_ok [expr {[regexp {^/\* (Estimate at |No arc at )} $first] && [regexp {comment\s*:\s*"Timing model [^"]+";} $text]}]
      set supply_ok [expr {[regexp {pg_pin\("VDD"\)} $text] && [regexp {pg_pin\("VSS"\)} $text]}]
      judge model_$corner [expr {$point_ok && $remark_ok && $supply_ok}] [join [list \
        [expr {$point_ok ? "operating point $temperature C, $voltage V" : "wrong operating point"}] \
        [expr {$remark_ok ? "remark present" : "no remark"}] \
        [expr {$supply_ok ? "VDD and VSS supply pins" : "no supply pins"}]] {, }]
    }
  }

  timing {
    set mode $::env(VIEW_MODE)

    # link the netlist at every corner
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [corner_lib $corner]
      read_liberty -corner $corner $sram_lib
    }
    set errors [logged netlist {read_verilog $view_dir/$design.v; link_design $design}]
    set instances [expr {[ord::get_db_block] eq "NULL" ? 0 : [llength [[ord::get_db_block] getInsts]]}]
    judge netlist [expr {$errors == 0 && $instances > 0}] "$errors warnings or errors, $instances instances"
    if {$errors || $instances == 0} {
      puts "views-check: FAIL (netlist, so the SPEF and SDC are not read)"
      exit 1
    }

    # read the parasitics of each corner
    foreach corner $corners {
      set errors [logged spef_$corner {read_spef -corner $corner $view_dir/${design}_$corner.spef}]
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set report [sta::redirect_string_end]
      set unannotated 0
      set loaded 0
      foreach line [split $report \n] {
        if {![string match " *" $line]} continue
        incr unannotated
        set pin [get_pins -quiet [string trim $line]]
        if {$pin eq "" || ([$pin net] ne "NULL" && [llength [get_pins -of_objects [$pin net]]] + [llength [get_ports -quiet -of_objects [$pin net]]] > 1)} {
          incr loaded
        }
      }
      judge spef_$corner [expr {$errors == 0 && $loaded == 0}] "$errors warnings or errors, $unannotated drivers without parasitics, $loaded of them with a load"
    }

    # read the mode's constraints and count what they leave out
    set errors [logged sdc {read_sdc $view_dir/${design}_$mode.sdc}]
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set report [sta::redirect_string_end]
    set unconstrained 0
    regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> unconstrained
    judge sdc_$mode [expr {$errors == 0 && $unconstrained == 0}] "$errors warnings or errors, $unconstrained unconstrained endpoints"
    foreach corner $corners {
      puts [format "views-check: mode %s at %s, worst setup slack %.3f ns, worst hold slack %.3f ns (not judged)" $mode $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
    }
  }

  power {
    # link the netlist with supply pins, and find a rail on every supply pin
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty [corner_lib [lindex $corners 0]]
    read_liberty $sram_lib
    # The kit's Liberty has no tap cell, so linking its master warns (ORD-2011), and that warning is accepted.
    set errors [logged power_netlist {read_verilog $view_dir/${design}_power.v; link_design $design} ORD-2011]
    set block [ord::get_db_block]
    set open_pins 0
    set supply_pins 0
    if {$block ne "NULL"} {
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ni {POWER GROUND}} continue
          incr supply_pins
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open_pins
          }
        }
      }
    }
    set instances [expr {$block eq "NULL" ? 0 : [llength [$block getInsts]]}]
    judge power_netlist [expr {$errors == 0 && $instances > 0 && $supply_pins > 0 && $open_pins == 0}] \
      "$errors warnings or errors, $instances instances, $supply_pins supply pins, $open_pins not on VDD or VSS"
  }

  default {
    judge check 0 "unknown check $check"
  }
}

if {[llength $failures]} {
  puts "views-check: FAIL ([join $failures {, }])"
  exit 1
}
puts "views-check: $check PASS"

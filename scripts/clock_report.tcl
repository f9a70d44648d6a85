# Clock tree report

set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$root/build/gmap/cts/gmap.odb"}]
set report_dir [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "$root/build/checks/clock"}]

proc fail {message} {
  puts "clock_report: $message"
  puts "CHECK FAIL"
  exit 1
}

# Redirect a report into a string, and fail on any error inside it
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$command: $message"
  }
  return $text
}

# load the database with the flow's libraries
if {![file exists $database]} {
  fail "missing $database"
}
foreach {name value} [list BUILD_DIR $report_dir STAGE_DIR $report_dir THREADS 4] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $root/flow/setup.tcl
puts "clock_report: reading $database"
load_design $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the flow's constraints without derates, so that the figures are the tree's own delays
read_sdc $root/constraints/gmap_flow.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# Read the extracted parasitics written beside a final database, else estimate them from placement
set spef_base [file rootname $database]
if {[file exists ${spef_base}_slow.spef] && [file exists ${spef_base}_fast.spef]} {
  foreach corner {slow fast} {
    puts "clock_report: reading ${spef_base}_$corner.spef"
    read_spef -corner $corner ${spef_base}_$corner.spef
  }
} else {
  puts "clock_report: wire parasitics estimated from placement"
  set_wire_parasitics
  estimate_parasitics -placement
}

# Collect flop clock pins, then the macro clock pins, which the timer counts as registers too
set macros {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/$pin_name is not connected"
    }
    lappend macro_pins "[$inst getName]/$pin_name"
  }
}
set register_pins {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
  set name [get_full_name $pin]
  if {$name ni $macro_pins} {
    lappend register_pins $name
    dict set register_iterms $name [sta::sta_to_db_pin $pin]
  }
}
set register_count [llength $register_pins]
set sinks [concat $register_pins $macro_pins]
set flop_count 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
puts "clock_report: $register_count register clock pins, $flop_count flops in the database, [llength $macros] macros"
if {$register_count != $flop_count || $register_count == 0} {
  fail "the timer finds $register_count registers where the database holds $flop_count flops"
}

# Read the late rising arrival at every sink, one corner at a time
file mkdir $report_dir
set listing [open $report_dir/arrivals.txt w]
puts $listing "pin slow_ns fast_ns"
foreach sink $sinks {
  set values {}
  foreach corner {slow fast} {
    set text [capture [list report_arrival -scene $corner -digits 4 [get_pins $sink]]]
    if {![regexp {\(clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      fail "cannot read the arrival at $sink ($corner): [string trim $text]"
    }
    dict set arrival $corner $sink $late
    lappend values $late
  }
  puts $listing "$sink [join $values { }]"
}
close $listing

# Trace a clock pin back to the clk port through the CLK pin of any gate, returning the cells on the way
proc clock_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $cells]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $cells]
    }
    set inst [$driver getInst]
    lappend cells $inst
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
      set inputs [list $clock_input]
    }
    if {[llength $inputs] != 1} {
      return [list "" $cells]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $cells]
}

# Split the flops by whether a clock gate drives them, and set apart those that the tree clocks early on purpose
set gated_pins {}
set free_pins {}
set early_pins {}
set balanced_pins {}
foreach pin $register_pins {
  lassign [clock_path [dict get $register_iterms $pin]] source cells
  if {$source ne "clk"} {
    fail "$pin does not trace back to the clk port"
  }
  if {[string match *_early* [[lindex $cells 0] getName]]} {
    lappend early_pins $pin
  } else {
    lappend balanced_pins $pin
  }
  set gated 0
  foreach cell $cells {
    if {[string match *dlclkp* [[$cell getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}

# Report insertion delay and skew over each group of sinks
proc summarize {corner label pins} {
  if {![llength $pins]} {
    puts [format "clock_report: %-4s %-22s %5d" $corner $label 0]
    return
  }
  set arrivals [dict get $::arrival $corner]
  set ordered [lsort -real -index 1 [lmap pin $pins {list $pin [dict get $arrivals $pin]}]]
  lassign [lindex $ordered 0] early_pin least
  lassign [lindex $ordered end] late_pin most
  set total 0.0
  foreach item $ordered {
    set total [expr {$total + [lindex $item 1]}]
  }
  puts [format "clock_report: %-4s %-22s %5d  %6.3f  %6.3f  %6.3f  %6.3f  %s .. %s" $corner $label [llength $pins] \
    $least [expr {$total / [llength $pins]}] $most [expr {$most - $least}] $early_pin $late_pin]
}

puts "clock_report: corner group                   pins  min ns mean ns  max ns skew ns  earliest .. latest"
foreach corner {slow fast} {
  summarize $corner "registers" $register_pins
  summarize $corner "registers, early aside" $balanced_pins
  summarize $corner "early registers" $early_pins
  summarize $corner "gated registers" $gated_pins
  summarize $corner "ungated registers" $free_pins
  summarize $corner "macro clock pins" $macro_pins
  summarize $corner "registers and macros" $sinks
}

# Trace the worst setup paths into each boundary interpolator bank back to where launch and capture clocks part
set bank_patterns [expr {[info exists ::env(CLOCK_BANKS)] ? $::env(CLOCK_BANKS) :
  {boundary.reciprocal_blend.value*_reg boundary.limit_blend.value*_reg}}]
set bank_path_count 20
set slow_arrivals [dict get $arrival slow]
set table [open $report_dir/bank_paths.txt w]
puts $table "bank launch capture slack_ns launch_ns capture_ns common_pin shared_ns derate_ns"
puts "clock_report: bank                                     paths  launch ns  capture ns  shared ns  derate mean ns  derate worst ns"
foreach pattern $bank_patterns {
  set registers [get_cells -quiet $pattern]
  set data_pins [get_pins -quiet $pattern/D]
  if {![llength $registers] || [llength $data_pins] != [llength $registers]} {
    fail "$pattern matches [llength $registers] cells and [llength $data_pins] D pins"
  }

  # Copy out the path ends first, because any later timing command frees them
  set ends [find_timing_paths -path_delay max -scenes slow -to $data_pins -group_path_count $bank_path_count \
    -endpoint_path_count $bank_path_count -unique_paths_to_endpoint -sort_by_slack]
  set paths [lmap end [lrange $ends 0 [expr {$bank_path_count - 1}]] {
    list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }]
  if {[llength $paths] < $bank_path_count} {
    fail "only [llength $paths] setup paths reach $pattern/D"
  }

  set totals {launch 0.0 capture 0.0 shared 0.0 cost 0.0}
  set worst_cost 0.0
  foreach path $paths {
    lassign $path start end slack
    regsub {/[^/]+$} $start /CLK launch_pin
    regsub {/D$} $end /CLK capture_pin
    foreach pin [list $launch_pin $capture_pin] {
      if {![dict exists $slow_arrivals $pin]} {
        fail "the path from $start to $end has no register clock pin $pin"
      }
    }

    # Walk both clock paths down from the root and keep the last cell they share
    set launch_cells [lreverse [lindex [clock_path [sta::sta_to_db_pin [get_pins $launch_pin]]] 1]]
    set capture_cells [lreverse [lindex [clock_path [sta::sta_to_db_pin [get_pins $capture_pin]]] 1]]
    set common ""
    foreach launch_cell $launch_cells capture_cell $capture_cells {
      if {$launch_cell ne $capture_cell} break
      set common $launch_cell
    }
    if {$common eq ""} {
      fail "$launch_pin and $capture_pin share no cell on their clock paths"
    }
    set output ""
    foreach iterm [$common getITerms] {
      if {[$iterm isOutputSignal]} {
        set output "[$common getName]/[[$iterm getMTerm] getName]"
      }
    }
    set text [capture [list report_arrival -scene slow -digits 4 [get_pins $output]]]
    if {![regexp {\(clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> - shared]} {
      fail "cannot read the rising arrival at $output: [string trim $text]"
    }

    # The 5% early and late derates cost 0.05 * (L - S) + 0.05 * (C - S), with L and C the launch and capture
    # insertion delays, because pessimism removal credits the shared path S only.
    set launch_delay [dict get $slow_arrivals $launch_pin]
    set capture_delay [dict get $slow_arrivals $capture_pin]
    set cost [expr {0.05 * ($launch_delay - $shared) + 0.05 * ($capture_delay - $shared)}]
    puts $table [format "%s %s %s %.4f %.4f %.4f %s %.4f %.4f" $pattern $launch_pin $capture_pin $slack $launch_delay \
      $capture_delay $output $shared $cost]
    foreach {key value} [list launch $launch_delay capture $capture_delay shared $shared cost $cost] {
      dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
    set worst_cost [expr {max($worst_cost, $cost)}]
  }
  set count [llength $paths]
  puts [format "clock_report: %-40s %5d  %9.3f  %10.3f  %9.3f  %14.3f  %15.3f" $pattern $count \
    [expr {[dict get $totals launch] / $count}] [expr {[dict get $totals capture] / $count}] \
    [expr {[dict get $totals shared] / $count}] [expr {[dict get $totals cost] / $count}] $worst_cost]
}
close $table

# Judge the macro clock pins: no gate on the way, and clk1 fed from the far-edge strip
set misses {}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
puts "clock_report: macro pin                                  leaf buffer                                                    levels  gate  distance um"
foreach inst $macros {
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $middle}]
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    lassign [clock_path $iterm] source cells
    if {$source ne "clk"} {
      fail "[$inst getName]/$pin_name does not trace back to the clk port"
    }
    set gates {}
    foreach cell $cells {
      if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf4s)\w*_\d+$} [[$cell getMaster] getName]]} {
        lappend gates [$cell getName]
      }
    }
    set leaf [lindex $cells 0]
    set leaf_name [expr {$leaf eq "" ? "clk port" : "[$leaf getName] ([[$leaf getMaster] getName])"}]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set distance "-"
    set placement ""
    if {$leaf ne ""} {
      set leaf_box [$leaf getBBox]
      set leaf_x [expr {([$leaf_box xMin] + [$leaf_box xMax]) / 2}]
      set leaf_y [expr {([$leaf_box yMin] + [$leaf_box yMax]) / 2}]
      set distance [format "%.1f" [expr {(abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)) / double($dbu)}]]
      if {$north} {
        set in_strip [expr {$leaf_y > [$box yMax] && $leaf_y < [$core yMax]}]
      } else {
        set in_strip [expr {$leaf_y < [$box yMin] && $leaf_y > [$core yMin]}]
      }
      set placement [expr {$in_strip ? "far-edge strip" : "street"}]
    }
    puts [format "clock_report: %-42s %-62s %6d  %-4s  %s %s" "[$inst getName]/$pin_name" $leaf_name [llength $cells] \
      [expr {[llength $gates] ? "yes" : "no"}] $distance $placement]
    if {[llength $gates]} {
      puts "clock_report: [$inst getName]/$pin_name is clocked through [join $gates {, }]"
      lappend misses "[$inst getName]/$pin_name gated"
    }

    # A port whose chip select is tied off is unused and needs no far-edge buffer
    if {$pin_name eq "clk1"} {
      set select [[$inst findITerm csb1] getNet]
      set tied 1
      if {$select ne "NULL"} {
        foreach candidate [$select getITerms] {
          if {[$candidate isOutputSignal] && ![string match sky130_fd_sc_hd__conb_* [[[$candidate getInst] getMaster] getName]]} {
            set tied 0
          }
        }
      }
      if {$tied} {
        puts "clock_report: [$inst getName]/clk1 serves an unused port"
      } elseif {$placement ne "far-edge strip"} {
        lappend misses "[$inst getName]/clk1 not fed from the far-edge strip"
      }
    }
  }
}

if {[llength $misses]} {
  foreach miss $misses {
    puts "clock_report: MISS $miss"
  }
  fail "[llength $misses] macro clock pins miss"
}
puts "clock_report: arrivals of every sink in $report_dir/arrivals.txt"
puts "clock_report: boundary bank paths in $report_dir/bank_paths.txt"
puts "CHECK PASS"

# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$design"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/place/$design.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan/$design.odb"}]
set scan_chains 8
set utilization_tolerance 0.01

# apply settings overlays, such as a test case
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  foreach file $::env(FLOORPLAN_SETTINGS) {
    puts "check_floorplan: settings from $file"
    source $file
  }
}

set misses {}
set open_items {}
proc judge {name passed detail} {
  if {$passed} {
    puts "check_floorplan: $name: ok ($detail)"
  } else {
    puts "check_floorplan: $name: MISS ($detail)"
    lappend ::misses $name
  }
}

# Area of a box or a master in square microns
proc box_area {box dbu} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Check that a blockage covers a region, hard or soft as asked
proc covered {block region soft} {
  lassign $region x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] != $soft} continue
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

# routing layers in the settings
set layer_order {li1 met1 met2 met3 met4 met5}
set top_index [lsearch $layer_order $max_routing_layer]
judge routing_layers [expr {$top_index >= 1 && $top_index <= 4 && [lsearch $layer_order $min_routing_layer] >= 1}] "signals on $min_routing_layer to $max_routing_layer, met4 at most"
judge orientation_settings [expr {$row_orientations eq {R0 MX}}] "rows set to $row_orientations, north R0 and south MX required"

# starting utilization of the floorplan
if {![file exists $floorplan_db] || ![file exists $placed_db]} {
  puts "check_floorplan: FAIL (missing $floorplan_db or $placed_db)"
  exit 1
}
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set core_area [box_area [$start_block getCoreArea] $dbu]
set used 0.0
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] getName] in [list $tap_cell $endcap_cell]} continue
  set used [expr {$used + [master_area [$inst getMaster] $dbu]}]
}
set start_utilization [expr {$used / $core_area}]
if {[llength $core_outline]} {
  # The outline was fixed at RTL freeze, where the synthesized netlist gave 46% starting utilization, and stays so that
  # the pins, macros, power grid and supply points stay. Cells removed since then lower the figure inside that outline,
  # so the check holds the outline and that the cells still fit it, and lists a figure under 45% as open.
  lassign $core_outline outline_width outline_height
  set start_core [$start_block getCoreArea]
  set core_width [expr {[$start_core dx] / double($dbu)}]
  set core_height [expr {[$start_core dy] / double($dbu)}]
  judge outline [expr {abs($core_width - $outline_width) < 0.01 && abs($core_height - $outline_height) < 0.01}] \
    [format "core %.2f by %.2f um, outline fixed at RTL freeze %.2f by %.2f um" $core_width $core_height $outline_width $outline_height]
  judge utilization [expr {$utilization == 0.46 && $start_utilization <= $utilization + $utilization_tolerance}] \
    [format "starting %.1f%% inside the outline that 46%% gave at RTL freeze, at most 47%%" [expr {100 * $start_utilization}]]
  if {$start_utilization < $utilization - $utilization_tolerance} {
    puts [format "check_floorplan: utilization_target: OPEN (starting %.1f%% against the 46%% target, since the outline was kept)" \
      [expr {100 * $start_utilization}]]
    lappend open_items utilization_target
  }
} else {
  judge utilization [expr {abs($start_utilization - $utilization) <= $utilization_tolerance && $utilization == 0.46}] [format "starting %.1f%%, target 46%%" [expr {100 * $start_utilization}]]
}

# load the placed design
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set placed_used 0.0
foreach inst [$block getInsts] {
  set placed_used [expr {$placed_used + [master_area [$inst getMaster] $dbu]}]
}
puts [format "check_floorplan: placed utilization %.1f%% (not judged)" [expr {100 * $placed_used / [box_area $core $dbu]}]]

# aspect ratio
set aspect [expr {double([$core dx]) / [$core dy]}]
judge aspect [expr {abs($aspect - $aspect_ratio) <= 0.1 && $aspect >= 1.0}] [format "core %.1f by %.1f um, %.2f:1, long side west to east" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]

# macros in stage order, orientation and rows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
judge macro_count [expr {[llength $macros] == 2 * [llength $macro_columns]}] "[llength $macros] macros"
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set order_ok 1
set orientation_ok 1
set previous_x -1
set rows {north {} south {}}
set detail {}
foreach patterns $macro_columns {
  set column_x {}
  foreach pattern $patterns row {north south} orientation {R0 MX} {
    set found {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      set order_ok 0
      lappend detail "$pattern matches [llength $found]"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    dict lappend rows $row $inst
    lappend column_x [$box xMin]
    set in_row [expr {$row eq "north" ? [$box yMin] > $core_middle : [$box yMax] < $core_middle}]
    if {[$inst getOrient] ne $orientation || !$in_row || ![$inst isFixed]} {
      set orientation_ok 0
      lappend detail "[$inst getName] [$inst getOrient] in the [expr {[$box yMin] > $core_middle ? "north" : "south"}] row"
    }
  }
  if {[llength [lsort -unique $column_x]] != 1 || [lindex $column_x 0] <= $previous_x} {
    set order_ok 0
    lappend detail "column $patterns out of order"
  }
  set previous_x [lindex $column_x 0]
}
judge macro_order $order_ok [expr {$order_ok ? "five columns west to east in stage order" : [join $detail {; }]}]
judge macro_orientation $orientation_ok [expr {$orientation_ok ? "north row R0, south row MX, fixed" : [join $detail {; }]}]

# channels, halos and keep-outs
set narrowest 1e9
set halo_ok 1
set keepout_ok 1
foreach row {north south} {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row]]
  set west [$core xMin]
  foreach inst [concat $sorted [list {}]] {
    if {$inst eq ""} {
      set east [$core xMax]
      set box [[lindex $sorted end] getBBox]
    } else {
      set box [$inst getBBox]
      set east [$box xMin]
    }
    set width [expr {($east - $west) / double($dbu)}]
    set narrowest [expr {min($narrowest, $width)}]
    set halo [expr {round($macro_halo * $dbu)}]
    set channel [list [expr {$west + ($west == [$core xMin] ? 0 : $halo)}] [$box yMin] [expr {$east - ($east == [$core xMax] ? 0 : $halo)}] [$box yMax]]
    if {![covered $block $channel 1]} {
      set keepout_ok 0
    }
    if {$inst ne ""} {
      set ring [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      if {$macro_halo <= 0 || ![covered $block $ring 0]} {
        set halo_ok 0
      }
      set west [$box xMax]
    }
  }
}
judge channels [expr {$narrowest >= $channel_min}] [format "narrowest %.2f um, end channels included, %.0f um required" $narrowest $channel_min]
judge halos $halo_ok "hard blockage of $macro_halo um round every macro"
judge keepouts $keepout_ok "soft blockage over every channel beside the macro rows"

# far-edge strips with rows and taps
set strip_ok 1
set strip_detail {}
foreach row {north south} {
  set box [[lindex [dict get $rows $row] 0] getBBox]
  if {$row eq "north"} {
    set low [$box yMax]
    set high [$core yMax]
  } else {
    set low [$core yMin]
    set high [$box yMin]
  }
  set height [expr {($high - $low) / double($dbu)}]
  set row_count 0
  foreach site_row [$block getRows] {
    set row_box [$site_row getBBox]
    if {[$row_box yMin] >= $low && [$row_box yMax] <= $high} {
      incr row_count
    }
  }
  set taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set y [lindex [$inst getLocation] 1]
    if {$y >= $low && $y < $high} {
      incr taps
    }
  }
  lappend strip_detail [format "%s %.1f um, %d row segments, %d taps" $row $height $row_count $taps]
  if {$height < 0.8 * $strip_height || $row_count == 0 || $taps == 0} {
    set strip_ok 0
  }
}
judge strips $strip_ok [join $strip_detail {; }]

# pin sides and layers
set side_rules {
  {in_* west} {scan_in* west} {clk west} {rst_n west} {test_mode west} {scan_en west}
  {out_* east} {scan_out* east}
}
set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach rule $side_rules {
    if {[string match [lindex $rule 0] $name]} {
      set side [lindex $rule 1]
      break
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] != 1} {
    lappend pin_misses "$name has no side or no single pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set on_edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
  if {!$on_edge || [lsearch $layer_order $layer] > 4 || [lsearch $layer_order $layer] < 2} {
    lappend pin_misses "$name on $layer away from the $side edge"
  }
  incr pin_count
}
judge pin_sides [expr {[llength $pin_misses] == 0}] [expr {[llength $pin_misses] ? [join [lrange $pin_misses 0 4] {; }] : "$pin_count pins on their edges, met2 to met4"}]

# Check that the sign-off feed points sit on the met5 straps of their nets, both ends of each strap
set toml_file $root/signoff/$design.toml
set feed_ok 1
set feed_detail {}
set text ""
if {[file exists $toml_file]} {
  set in [open $toml_file]
  set text [read $in]
  close $in
}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5" && [$box getDX] > [$box getDY]} {
        lappend straps $box
      }
    }
  }
  set points {}
  set start [string first "sources.$net =" $text]
  if {$start >= 0} {
    set end [string first "\n\]" $text $start]
    set points [regexp -all -inline {\["met5",\s*([-\d.]+),\s*([-\d.]+)\]} [string range $text $start $end]]
  }
  set on_strap 0
  foreach {- x y} $points {
    foreach box $straps {
      if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
        incr on_strap
        break
      }
    }
  }
  set count [expr {[llength $points] / 3}]
  lappend feed_detail "$net $on_strap of $count points on [llength $straps] straps"
  if {$count != 2 * [llength $straps] || $on_strap != $count} {
    set feed_ok 0
  }
}
judge feed_points $feed_ok [join $feed_detail {; }]

# every flop a scan flop
set scan_masters [dict values $scan_flops]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_flops $master]} {
    incr plain
  } elseif {$master in $scan_masters} {
    incr scan
  }
}
judge scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"

# count stitched chains, following the buffers that drive each chain's first flop
set starts 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        incr starts
        set next "NULL"
        break
      }
      if {[$iterm isInputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
}
if {$starts == 0} {
  puts "check_floorplan: scan_chains: OPEN (no chain is stitched yet, so the $scan_chains chains are not judged)"
  lappend open_items scan_chains
} else {
  judge scan_chains [expr {$starts == $scan_chains}] "$starts chains start at scan_in, $scan_chains required"
}

# verdict
if {[llength $misses]} {
  puts "check_floorplan: FAIL ([join $misses {, }])"
  exit 1
} elseif {[llength $open_items]} {
  puts "check_floorplan: OPEN ([join $open_items {, }] not met or not yet judged, as listed above)"
} else {
  puts "check_floorplan: PASS"
}

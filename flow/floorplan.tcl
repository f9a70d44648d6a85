# Floorplan

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/synth/$design.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length to a grid, rounding down, up or to the nearest point
proc snap {value grid {mode nearest}} {
  set steps [expr {$value / $grid}]
  switch $mode {
    down { set steps [expr {floor($steps + 1e-9)}] }
    up { set steps [expr {ceil($steps - 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps) * $grid}]
}

# sum cell and macro areas
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
puts [format "floorplan: %d macros, cell area %.0f um2, macro area %.0f um2" [llength $macros] $cell_area $macro_area]
if {[llength $macros] != 2 * [llength $macro_columns]} {
  error "expected [expr {2 * [llength $macro_columns]}] macros, found [llength $macros]"
}

# Size the core from the utilization and aspect ratio, and widen it if the macro columns and their channels need more.
foreach lib [[ord::get_db] getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {$core_height * $aspect_ratio}]
set column_count [llength $macro_columns]
set least_width [expr {$column_count * $macro_width + ($column_count + 1) * $channel_min}]
if {$core_width < $least_width} {
  set core_width $least_width
  set core_height [expr {$core_area / $core_width}]
}
set core_width [snap $core_width $site_width up]
set core_height [snap $core_height $row_height up]
if {[llength $core_outline]} {
  lassign $core_outline core_width core_height
  puts [format "floorplan: frozen outline, %.1f%% utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set channel [expr {($core_width - $column_count * $macro_width) / ($column_count + 1)}]
puts [format "floorplan: core %.2f x %.2f um (%.2f:1), channels %.2f um" $core_width $core_height [expr {$core_width / $core_height}] $channel]

# initialize rows and tracks
set core_margin [snap $core_margin $row_height up]
set core_x0 [snap $core_margin $site_width up]
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# Find the lowest or highest y at or beyond a start point that puts every met3 pin of the macro on a met3 track.
proc track_aligned_y {master orientation start direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer met3]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set track_origin [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
  set track_pitch [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set phases {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met3"} continue
        set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$orientation eq "MX"} {
          set center [expr {$height - $center}]
        }
        lappend phases [expr {fmod($center - $track_origin, $track_pitch)}]
      }
    }
  }
  set phase [lindex $phases 0]
  foreach other $phases {
    if {abs($other - $phase) > 0.001} {
      error "met3 pins of [$master getName] are not on one track phase"
    }
  }
  set steps [expr {($start + $phase - $track_origin) / $track_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {round(($track_origin + $steps * $track_pitch - $phase) * 1000) / 1000.0}]
}

# Place each pair in its column, the north copy R0 below the north strip, the south copy MX above the south strip.
set north_y [track_aligned_y $sram [lindex $row_orientations 0] [expr {$core_y1 - $strip_height - $macro_height}] down]
set south_y [track_aligned_y $sram [lindex $row_orientations 1] [expr {$core_y0 + $strip_height}] up]
set column 0
foreach patterns $macro_columns {
  set x [snap [expr {$core_x0 + $channel + $column * ($macro_width + $channel)}] $site_width]
  foreach pattern $patterns y [list $north_y $south_y] orientation $row_orientations {
    set found {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "pattern $pattern matches [llength $found] macros"
    }
    set inst [lindex $found 0]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
  }
  incr column
}
set north_strip [expr {$core_y1 - $north_y - $macro_height}]
set south_strip [expr {$south_y - $core_y0}]
set street [expr {$north_y - $south_y - $macro_height}]
puts [format "floorplan: strips %.2f um north, %.2f um south, street %.2f um" $north_strip $south_strip $street]

# Keep cells off a halo round each macro.
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Cover the channels beside the macro rows with soft blockages, so that global placement keeps logic in the street while
# the side-pin drivers can still be legalized there.
set row_spans [list [list $south_y [expr {$south_y + $macro_height}]] [list $north_y [expr {$north_y + $macro_height}]]]
foreach span $row_spans {
  lassign $span low high
  set west $core_x0
  for {set column 0} {$column <= $column_count} {incr column} {
    if {$column < $column_count} {
      set east [snap [expr {$core_x0 + $channel + $column * ($macro_width + $channel)}] $site_width]
    } else {
      set east $core_x1
    }
    set blockage [odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($low * $dbu)}] [expr {round($east * $dbu)}] [expr {round($high * $dbu)}]]
    $blockage setSoft
    set west [expr {$east + $macro_width}]
  }
}

# Expand a bus written as name[msb:lsb], most significant bit first
proc expand_pins {names} {
  set result {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend result "$base\[$bit\]"
      }
    } else {
      lappend result $name
    }
  }
  return $result
}

# Read the pin order, one row for each port group
proc read_pin_order {path} {
  set in [open $path]
  set header [gets $in]
  if {[string trim $header] ne "group,edge,layer,order,pitch_um"} {
    error "$path: unexpected header '$header'"
  }
  set rows {}
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split [string trim $line] ,]
    lassign $fields group edge layer order pitch
    if {[llength $fields] != 5 || $edge ni {west east} || ![string is integer -strict $order] || ![string is double -strict $pitch]} {
      error "$path: unparsed line '$line'"
    }
    lappend rows $fields
  }
  close $in
  return $rows
}

# Place the pins of one edge from north to south in their order, centred on the street. Each pin sits one pitch of its
# group above the next.
proc place_edge {rows x center} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set orders [lsort -integer [lmap row $rows {lindex $row 3}]]
  if {[llength [lsort -unique $orders]] != [llength $orders]} {
    error "pin order repeats a place on one edge: $orders"
  }
  set pins {}
  foreach row [lsort -integer -index 3 $rows] {
    lassign $row group edge layer order pitch
    foreach pin [expand_pins [list $group]] {
      lappend pins [list $pin $layer $pitch]
    }
  }
  set span 0.0
  foreach entry [lrange $pins 0 end-1] {
    set span [expr {$span + [lindex $entry 2]}]
  }
  set y [expr {$center + $span / 2.0}]
  foreach entry $pins {
    lassign $entry pin layer pitch
    if {[$::block findBTerm $pin] eq "NULL"} {
      error "no port $pin"
    }
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set track_origin [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
    set track_pitch [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / double($dbu)}]
    set track_y [expr {$track_origin + round(($y - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $track_y] -pin_size {1.6 0.3} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  return [lmap entry $pins {lindex $entry 0}]
}

# place pins west and east
set pin_rows [read_pin_order $pin_order_file]
set street_center [expr {($south_y + $macro_height + $north_y) / 2.0}]
set west_names [place_edge [lsearch -all -inline -index 1 $pin_rows west] 0.8 $street_center]
set east_names [place_edge [lsearch -all -inline -index 1 $pin_rows east] [expr {$die_x1 - 0.8}] $street_center]
set placed [concat $west_names $east_names]
set distinct [llength [lsort -unique $placed]]
set port_count [llength [$block getBTerms]]
if {$distinct != $port_count || [llength $placed] != $port_count} {
  error "pin order names [llength $placed] pins, $distinct of them distinct, for $port_count ports"
}
puts "floorplan: [llength $west_names] pins west, [llength $east_names] pins east"

# insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $endcap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# build the power grid
source $flow_dir/pdn.tcl

# record the derived floorplan
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_width_um %.2f" $core_width]
puts $report [format "core_height_um %.2f" $core_height]
puts $report [format "channel_um %.2f" $channel]
puts $report [format "north_strip_um %.2f" $north_strip]
puts $report [format "south_strip_um %.2f" $south_strip]
puts $report [format "street_um %.2f" $street]
close $report

write_db $stage_dir/$design.odb
finish_stage floorplan

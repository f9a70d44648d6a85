# Room for the rounding ECO

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set room_db [expr {[info exists ::env(ROOM_DB)] ? $::env(ROOM_DB) : "$root/build/$design/final/$design.odb"}]

# apply settings overlays, such as a test case
if {[info exists ::env(ROOM_SETTINGS)]} {
  foreach file $::env(ROOM_SETTINGS) {
    puts "eco_room: settings from $file"
    source $file
  }
}

if {![file exists $room_db]} {
  puts "eco_room: FAIL (no database $room_db)"
  exit 1
}
read_db $room_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set distance [expr {round($eco_room_distance * $dbu)}]

# find the base net on every pin that the ECO reconnects
set nets {}
foreach name [eco_room_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm D] eq "NULL" || [[$inst findITerm D] getNet] eq "NULL"} {
    puts "eco_room: FAIL (no register $name with a connected D pin)"
    exit 1
  }
  lappend nets [list $name [[$inst findITerm D] getNet]]
}

# window of each net: its pins' box widened by the distance
set windows {}
foreach entry $nets {
  lassign $entry name net
  set x0 [expr {1 << 40}]
  set y0 $x0
  set x1 [expr {-$x0}]
  set y1 $x1
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend windows [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
}
set area_x0 [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 0}]]
set area_y0 [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 1}]]
set area_x1 [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 2}]]
set area_y1 [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 3}]]

# mark the sites of every row in that area that a cell holds
# Fill and decap cells (FILL_*) count as free, because the ECO stage removes them before it places.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $area_y0 || [$box yMin] >= $area_y1 || [$box xMax] <= $area_x0 || [$box xMin] >= $area_x1} continue
  set site_width [[$row getSite] getWidth]
  dict set rows [$box yMin] [list [$box xMin] [$box yMax] $site_width [lrepeat [$row getSiteCount] 0]]
}
if {![dict size $rows]} {
  puts "eco_room: FAIL (no placement rows round the ECO's nets)"
  exit 1
}
foreach inst [$block getInsts] {
  if {[string match FILL_* [$inst getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $area_x0 || [$box xMin] >= $area_x1 || [$box yMax] <= $area_y0 || [$box yMin] >= $area_y1} continue
  dict for {row_y row} $rows {
    lassign $row row_x row_top site_width sites
    if {[$box yMax] <= $row_y || [$box yMin] >= $row_top} continue
    set first [expr {max(0, ([$box xMin] - $row_x) / $site_width)}]
    set last [expr {min([llength $sites], ([$box xMax] - $row_x + $site_width - 1) / $site_width) - 1}]
    for {set site $first} {$site <= $last} {incr site} {
      lset sites $site 1
    }
    dict set rows $row_y [list $row_x $row_top $site_width $sites]
  }
}

# utilization of the rows in that area
set held 0
set all 0
dict for {row_y row} $rows {
  lassign $row row_x row_top site_width sites
  set first [expr {max(0, ($area_x0 - $row_x) / $site_width)}]
  set last [expr {min([llength $sites], ($area_x1 - $row_x) / $site_width) - 1}]
  for {set site $first} {$site <= $last} {incr site} {
    incr held [lindex $sites $site]
    incr all
  }
}
puts [format "eco_room: area round the nets (%.1f, %.1f) to (%.1f, %.1f) um, %.1f%% of its %d sites held by cells" \
  [expr {$area_x0 / double($dbu)}] [expr {$area_y0 / double($dbu)}] [expr {$area_x1 / double($dbu)}] \
  [expr {$area_y1 / double($dbu)}] [expr {100.0 * $held / $all}] $all]

# Drop free runs shorter than the edit's typical cell, which no new cell can use
dict for {row_y row} $rows {
  lassign $row row_x row_top site_width sites
  set run 0
  for {set site 0} {$site <= [llength $sites]} {incr site} {
    if {$site < [llength $sites] && ![lindex $sites $site]} {
      incr run
      continue
    }
    if {$run > 0 && $run < $eco_room_run_sites} {
      for {set gap [expr {$site - $run}]} {$gap < $site} {incr gap} {
        lset sites $gap 1
      }
    }
    set run 0
  }
  dict set rows $row_y [list $row_x $row_top $site_width $sites]
}

# Count the free sites of a window, and mark them as counted in the union
set counted {}
proc free_sites {window} {
  lassign $window x0 y0 x1 y1
  set free 0
  dict for {row_y row} $::rows {
    lassign $row row_x row_top site_width sites
    if {$row_y < $y0 || $row_top > $y1} continue
    set first [expr {max(0, ($x0 - $row_x + $site_width - 1) / $site_width)}]
    set last [expr {min([llength $sites], ($x1 - $row_x) / $site_width) - 1}]
    for {set site $first} {$site <= $last} {incr site} {
      if {![lindex $sites $site]} {
        incr free
        dict set ::counted "$row_y $site" 1
      }
    }
  }
  return $free
}

# report each net and the union
puts [format "eco_room: free sites in runs of %d or more within %.0f um of each net that the ECO reconnects (%s)" \
  $eco_room_run_sites $eco_room_distance $room_db]
foreach entry $nets window $windows {
  lassign $entry name net
  puts [format "eco_room: %-40s %-24s %5d" "$name/D" [$net getName] [free_sites $window]]
}
set total [dict size $counted]
puts [format "eco_room: %d free sites round the %d nets, %d wanted" $total [llength $nets] $eco_room_total_sites]
if {$total < $eco_room_total_sites} {
  puts "eco_room: FAIL ($total of $eco_room_total_sites sites)"
  exit 1
}
puts "eco_room: PASS"

# Scan chain stitching

set scan_chains 8
set scan_in_buffer sky130_fd_sc_hd__buf_4
set scan_window 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leave both synchronizer stages out of the chains. test_mode bypasses the synchronizer, so scan never observes it, and
# a chain through the first stage would give that stage a second load. Tying SCD to D makes the scan mux transparent.
set chain_flops {}
set scan_masters [dict values $scan_flops]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  if {[string match *reset_sync* [$inst getName]]} {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect [[$inst findITerm D] getNet]
    puts "scan: [$inst getName] left out of the chains, SCD tied to D"
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] - x y
  lappend chain_flops [list $inst $x $y]
}
set flop_count [llength $chain_flops]
puts "scan: $flop_count flops to stitch into $scan_chains chains"

# Find the far-edge strips from the macro rows
set core [$block getCoreArea]
set north_edge [$core yMax]
set south_edge [$core yMin]
set north_strip [$core yMax]
set south_strip [$core yMin]
set channel_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set north_strip [expr {min($north_strip, [$box yMax])}]
  } else {
    set south_strip [expr {max($south_strip, [$box yMin])}]
  }
  lappend channel_edges [$box xMax]
}
set channel_edges [lsort -integer -unique $channel_edges]
lappend channel_edges [$core xMax]

# Order the flops of one chain from west to east. Street flops go in windows of alternating vertical direction. The
# flops of a far-edge strip are visited as one block at the east end of each macro column, because a hop between the
# strip and the street has to go round the macro.
proc chain_order {flops window strip_low strip_high column_edges} {
  set street {}
  set strip {}
  foreach flop $flops {
    set y [lindex $flop 2]
    if {$y > $strip_high || $y < $strip_low} {
      lappend strip $flop
    } else {
      lappend street $flop
    }
  }
  set keyed {}
  foreach flop $street {
    lassign $flop - x y
    set column [expr {int($x / $window)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $flop [expr {$column * $window}] 0 $rank]
  }
  foreach flop $strip {
    lassign $flop - x y
    foreach edge $column_edges {
      if {$x <= $edge} break
    }
    lappend keyed [list $flop $edge 1 $x]
  }
  set ordered {}
  foreach item [lsort -real -index 3 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -real -index 1 $ordered]
  return [lmap item $ordered {lindex $item 0 0}]
}

# Cut the flops into bands of equal count from north to south
set by_height [lsort -real -decreasing -index 2 $chain_flops]
set window [expr {round($scan_window * $dbu)}]
set start 0
for {set band 0} {$band < $scan_chains} {incr band} {
  set chain [expr {$scan_chains - 1 - $band}]
  set size [expr {($flop_count - $start) / ($scan_chains - $band)}]
  set members [lrange $by_height $start [expr {$start + $size - 1}]]
  incr start $size
  set order [chain_order $members $window $south_strip $north_strip $channel_edges]

  # drive the first scan input from a buffered scan_in port
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
    set previous [$q getNet]
  }
  set port_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {[$core xMin] / double($dbu) + 2.0}]
  set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $scan_in_buffer -net [$scan_in getName] -location [list $pin_x $pin_y] -buffer_name scan_in_${chain}_buffer -net_name scan_in_${chain}_buffered

  # Hand the output port buffer the last flop in place of the tie cell that the RTL left there
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver ""
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq ""} {
    error "scan_out\[$chain\] has no port buffer"
  }
  foreach iterm [$port_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set driver_input $iterm
    }
  }
  set tie_net [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    set other_loads [lmap iterm [$tie getITerms] {expr {[$iterm getNet] in [list NULL $tie_net] ? [continue] : $iterm}}]
    if {[llength $other_loads] == 0} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }

  set first [lindex $order 0]
  set last [lindex $order end]
  puts [format "scan: chain %d, %d flops, from (%.0f, %.0f) to (%.0f, %.0f) um" $chain [llength $order] \
    {*}[lmap value [concat [lrange [[$first findITerm CLK] getAvgXY] 1 2] [lrange [[$last findITerm CLK] getAvgXY] 1 2]] {expr {$value / double($dbu)}}]]
}

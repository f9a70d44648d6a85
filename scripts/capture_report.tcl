# SRAM read-data capture report

source [file join [file dirname [info script]] .. flow setup.tcl]
load_design $::env(CAPTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure from each used read-data pin to the cells it drives, antenna diodes aside
set distances {}
set worst {0 none}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || [string match *diode* [[[$load getInst] getMaster] getName]]} continue
      set load_box [[$load getInst] getBBox]
      set distance [expr {(abs(([$load_box xMin] + [$load_box xMax]) / 2.0 - $pin_x)
        + abs(([$load_box yMin] + [$load_box yMax]) / 2.0 - $pin_y)) / $dbu}]
      lappend distances $distance
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance "[$inst getName]/[[$iterm getMTerm] getName] to [[$load getInst] getName]"]
      }
    }
  }
}
if {![llength $distances]} {
  error "capture_report: no SRAM read-data pin drives a cell"
}

# report the spread
set sorted [lsort -real $distances]
set count [llength $sorted]
puts [format "capture_report: %d read-data loads, Manhattan distance from pin to cell centre" $count]
puts [format "capture_report: median %.1f um, 95th percentile %.1f um, worst %.1f um (%s)" \
  [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int(0.95 * ($count - 1))}]] {*}$worst]

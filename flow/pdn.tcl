# Power grid

# connect supply pins
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run met5 straps from die edge to die edge, since the supply enters at their west and east ends.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# join the macro rings to the met5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Record the feed points at both ends of every met5 strap, in the form of the sign-off configuration
set dbu [$block getDbUnitsPerMicron]
set sources [open $stage_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set lines {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set west [expr {[$box xMin] / double($dbu) + 1.0}]
      set east [expr {[$box xMax] / double($dbu) - 1.0}]
      lappend lines [format {  ["met5", %.2f, %.2f], ["met5", %.2f, %.2f],} $west $y $east $y]
    }
  }
  puts $sources "sources.$net = \["
  puts $sources [join [lsort -dictionary $lines] "\n"]
  puts $sources "\]"
  puts "pdn: $net fed at both ends of [llength $lines] met5 straps"
}
close $sources

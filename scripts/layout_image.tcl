# Layout picture

source [file join [file dirname [info script]] .. flow setup.tcl]
load_design $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# show cells and macros, and the signal metal only when asked
set options {}
foreach layer {li1 met1 met2 met3 met4 met5 via via2 via3 via4 mcon} {
  lappend options [list "Layers/$layer" false]
}
if {$::env(IMAGE_SIGNALS)} {
  foreach layer {met1 met2 met3 met4} {
    lappend options [list "Layers/$layer" true]
  }
  lappend options [list "Nets/Power" false] [list "Nets/Ground" false]
}
lappend options [list "Instances/Physical/Fill cell" false]

# Highlight the cells that a change list names, one "added|moved MASTER NAME" line each, as the ECO stage writes it
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  set in [open $::env(IMAGE_HIGHLIGHT)]
  set count 0
  while {[gets $in line] >= 0} {
    lassign $line kind master name
    if {$kind in {added moved} && [$block findInst $name] ne "NULL"} {
      gui::highlight_inst $name [expr {$kind eq "added" ? 0 : 1}]
      incr count
    }
  }
  close $in
  puts "image: $count cells highlighted"
}

# write it at the width asked, 1,200 pixels by default, of the whole die or of the area asked (µm)
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  lassign $::env(IMAGE_AREA) x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set area [list -area $::env(IMAGE_AREA)]
}
set pixels [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set display {}
foreach option $options {
  lappend display -display_option $option
}
save_image -resolution [expr {$width / double($pixels)}] {*}$area {*}$display $::env(IMAGE_PNG)
puts "image: $::env(IMAGE_PNG)"

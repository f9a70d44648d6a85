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

# write it at the width asked, 1,200 pixels by default
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set pixels [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set display {}
foreach option $options {
  lappend display -display_option $option
}
save_image -resolution [expr {$width / double($pixels)}] {*}$display $::env(IMAGE_PNG)
puts "image: $::env(IMAGE_PNG)"

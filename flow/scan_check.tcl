# Scan stitching for the floorplan check

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/place/$design.odb

# stitch the chains as the clock-tree stage does, and keep the result for the check only
source $flow_dir/scan.tcl
write_db $stage_dir/$design.odb
puts "scan_check: stitched database written"

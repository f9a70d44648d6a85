# Implementation constraints

set clock_period 11.111
set scan_input_delay 4.4
set scan_output_delay 5.0

source [file join [file dirname [info script]] gmap_common.sdc]

# The tester settles scan_en and test_mode long before the capture edge, so they get the whole period.
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# Keep 1.5 ns of setup slack on the interpolator output and on the hue to boundary address, the two paths
# that the round-to-nearest change will lengthen. These bounds hold in the flow only, so that repair
# leaves the room, and sign-off times the whole period.
set change_budget [expr {$clock_period - 1.5}]
set_max_delay $change_budget -to [get_pins {boundary.limit_blend.value*_reg/D boundary.reciprocal_blend.value*_reg/D}]
set_max_delay $change_budget -to [get_pins {boundary.even_macro.macro/addr* boundary.odd_macro.macro/addr*}]

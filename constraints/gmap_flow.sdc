# Implementation constraints

set clock_period 11.111
set scan_input_delay 4.4
set scan_output_delay 5.0

source [file join [file dirname [info script]] gmap_common.sdc]

# The tester settles scan_en and test_mode long before the capture edge, so they get the whole period.
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# ECO reserve: keep 2.1 ns of setup slack on the interpolator outputs, the registers that the round-to-nearest change
# lengthens. The change is an incrementer behind the base adder's late carry, which takes 1.82 ns more than the base's own
# path from that carry to the register (the specification's ECO plan), and 0.3 ns is added for what routing costs the
# placement estimates. The change adds no gate on the hue to boundary address path, so that path keeps no reserve.
# The bound holds in the flow only, so that repair leaves the room, and sign-off times the whole period.
set eco_reserve 2.1
set change_budget [expr {$clock_period - $eco_reserve}]
set_max_delay $change_budget -to [get_pins {boundary.limit_blend.value*_reg/D boundary.reciprocal_blend.value*_reg/D}]

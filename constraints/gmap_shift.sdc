# Mode shift

set clock_period 40.0
set scan_input_delay 10.0
set scan_output_delay 10.0

# Hold scan shift and test mode active, as the tester does while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] gmap_common.sdc]

# Mode func

set clock_period 11.111
set scan_input_delay 4.4
set scan_output_delay 5.0

# Hold scan and test control inactive, as in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] gmap_common.sdc]

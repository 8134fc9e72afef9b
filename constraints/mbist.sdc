set constraint_mode mbist
set core_period 1111
set ring_period 10000
set tap_period 20000
set constraints_dir [file dirname [file normalize [info script]]]

source [file join $constraints_dir clocks.sdc]

# MBIST runs through the functional clocking, with scan and test logic held off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir crossings.sdc]

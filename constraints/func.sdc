set constraint_mode func
set core_period 1111
set ring_period 10000
set tap_period 20000
set constraints_dir [file dirname [file normalize [info script]]]

source [file join $constraints_dir clocks.sdc]

# Scan and test logic are held off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir crossings.sdc]

set constraint_mode capture
set core_period 1111
set ring_period 10000
set tap_period 20000
set constraints_dir [file dirname [file normalize [info script]]]

source [file join $constraints_dir clocks.sdc]

# Capture pulse at speed: the chains are closed, and test_mode holds the crossings idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir crossings.sdc]

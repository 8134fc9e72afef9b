set constraint_mode func
# The 1.0 GHz grade's flow and sign-off set CORE_PERIOD_PS to 1000.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1111}]
set ring_period 10000
set tap_period 20000
set constraints_dir [file dirname [file normalize [info script]]]

source [file join $constraints_dir clocks.sdc]

# Scan and test logic are held off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir crossings.sdc]

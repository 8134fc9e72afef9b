set constraint_mode shift
set core_period 10000
set ring_period 10000
set tap_period 10000
set constraints_dir [file dirname [file normalize [info script]]]

# The tester drives all three clocks from one source in shift, so they stay related and
# every path between them is timed.
source [file join $constraints_dir clocks.sdc]

# Every flip-flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir ports.sdc]

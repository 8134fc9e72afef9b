# BOUNDARY CONDITIONS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# BUDGETS
set core_share [expr {0.4 * $core_period}]
set tap_share [expr {0.4 * $tap_period}]
set ring_budget 4500

if {$constraint_mode eq "shift"} {
  set refill_in $core_share
  set refill_out $core_share
  set writeback_in $core_share
  set redirect_in $core_share
  set issue_out $core_share
} else {
  set refill_in 555
  set refill_out 500
  set writeback_in 610
  set redirect_in 500
  set issue_out 450
}

# CORE CLOCK PORTS
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $core_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# refill and request
set refill_inputs [get_ports -filter "direction == input" l2_*]
set refill_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$outside -max $refill_in $refill_inputs
set_input_delay {*}$outside -min 0 $refill_inputs
set_output_delay {*}$outside -max $refill_out $refill_outputs
set_output_delay {*}$outside -min 0 $refill_outputs

# issue
set_output_delay {*}$outside -max $issue_out [get_ports {iss0_* iss1_*}]
set_output_delay {*}$outside -min 0 [get_ports {iss0_* iss1_*}]

# writeback
set_input_delay {*}$outside -max $writeback_in [get_ports {wb0_* wb1_*}]
set_input_delay {*}$outside -min 0 [get_ports {wb0_* wb1_*}]

# redirect and training
set_input_delay {*}$outside -max $redirect_in [get_ports redir_*]
set_input_delay {*}$outside -min 0 [get_ports redir_*]

# scan and test
set_input_delay {*}$outside -max $core_share [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $core_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RING CLOCK PORTS
set outside [at_mean_arrival ring_clk]

set_input_delay {*}$outside -max $ring_budget [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_rst_n ring_in_*}]
set_output_delay {*}$outside -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# TAP CLOCK PORTS
set outside [at_mean_arrival tck]

set_input_delay {*}$outside -max $tap_share [get_ports {trst_n tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {trst_n tms tdi}]
set_output_delay {*}$outside -max $tap_share [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

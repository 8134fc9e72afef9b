source [file join [file dirname [info script]] common.tcl]

read_stage_input
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# GLOBAL ROUTE
# The router writes the congestion report only when a route ends with
# overflow, and it goes on regardless, so the stage stops on any marker in
# it before detailed routing.
set congestion [file join $flow_dir 8_route_congestion.rpt]

proc stop_on_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set stream [open $report]
    set overflow [regexp -all {violation type} [read $stream]]
    close $stream
  }
  puts "ROUTE global route leaves $overflow congested gcell edges"
  if {$overflow > 0} {
    error "route: global route overflow in $overflow places, see $report"
  }
}

file delete $congestion
global_route -congestion_report_file $congestion -verbose
stop_on_overflow $congestion

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_flow_constraints_on_wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 60
repair_hold 8
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
stop_on_overflow $congestion

# ANTENNAS
# The kit's technology LEF has no antenna rules and the kit has no diode
# cell, so a violation here means a changed LEF and stops the stage.
set antennas [check_antennas]
puts "ROUTE $antennas antenna violations after global route"
if {$antennas > 0} {
  error "route: $antennas antenna violations, which this kit cannot repair with diodes"
}

# FILL
filler_placement $fill_cells
connect_supplies

# DETAILED ROUTE
set drc_report [file join $flow_dir 8_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set stream [open $drc_report]
set violations [regexp -all -nocase {violation type} [read $stream]]
close $stream
puts "ROUTE detailed route leaves $violations violations"

check_placement

# REPORTS
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
read_flow_constraints_on_wires
set report [file join $flow_dir 8_route_timing.rpt]
write_timing_summary $report
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
set stream [open $report a]
puts $stream "router violations $violations"
puts $stream "max slew violations [sta::max_slew_violation_count]"
puts $stream "max capacitance violations [sta::max_capacitance_violation_count]"
puts $stream "max fanout violations [sta::max_fanout_violation_count]"
close $stream

write_stage_output

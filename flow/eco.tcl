source [file join [file dirname [info script]] common.tcl]

read_stage_input
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules [file join $platform_dir rcx_patterns.rules]

# Sign-off extracts afresh and may read somewhat worse than the router's
# extraction, so every round aims past the 55 ps setup goal and past zero
# hold by these margins.
set setup_margin 70
set hold_margin 10
set rounds 3
set drc_report [file join $flow_dir 9_eco_drc.rpt]
file delete $drc_report

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                [sta::max_fanout_violation_count]}]
}

proc eco_state {} {
  global setup_margin hold_margin
  lassign [corner_slacks slow max] setup
  lassign [corner_slacks fast min] hold
  set limits [limit_violations]
  puts [format "ECO setup %.1f ps at slow, hold %.1f ps at fast, %d limit violations" $setup $hold $limits]
  return [expr {$setup < $setup_margin || $hold < $hold_margin || $limits > 0}]
}

# ROUNDS
# Each round takes the fill out, repairs on extracted wires inside an
# incremental global route, fills anew and routes the touched nets again.
extract_parasitics -for_timing -ext_model_file $rules
read_flow_constraints_on_wires
for {set round 1} {$round <= $rounds && [eco_state]} {incr round} {
  puts "ECO round $round"
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  detailed_placement
  filler_placement $fill_cells
  connect_supplies
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  extract_parasitics -for_timing -ext_model_file $rules
read_flow_constraints_on_wires
}

# POWER
# Setup repair sizes up more cells than the goal needs, so one more round
# sizes down where the slack exceeds 60 ps, then repairs hold again. Sign-off
# has read setup about 12 ps better than this stage (release 1.4: +81.0
# against +93.1 ps), so 60 ps keeps the 55 ps goal.
#
# The repair takes the whole round back when it leaves any endpoint under the
# aim, so a round that changed no area is tried again 10 ps higher, twice at
# most.
set power_margin 60
remove_fillers
global_route -start_incremental
set area_before [rsz::design_area]
repair_timing -recover_power 100 -setup_margin $power_margin
for {set try 2} {$try <= 3 && abs([rsz::design_area] - $area_before) <= 1e-6 * $area_before} {incr try} {
  incr power_margin 10
  puts "ECO power round changed no area, again at $power_margin ps"
  repair_timing -recover_power 100 -setup_margin $power_margin
}
repair_hold $hold_margin
detailed_placement
filler_placement $fill_cells
connect_supplies
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1
extract_parasitics -for_timing -ext_model_file $rules
read_flow_constraints_on_wires
eco_state
check_placement

# A hold miss at the fast corner stops the flow here, since no later stage repairs.
lassign [corner_slacks fast min] hold
if {$hold < 0} {
  error [format "eco: hold misses by %.1f ps at the fast corner after %d rounds" $hold [expr {$round - 1}]]
}

# REPORTS
set report [file join $flow_dir 9_eco_timing.rpt]
write_timing_summary $report
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
set stream [open $report a]
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  puts $stream "router violations [regexp -all {violation type} [read $drc]]"
  close $drc
} else {
  puts $stream "router violations: not routed again in this stage"
}
puts $stream "max slew violations [sta::max_slew_violation_count]"
puts $stream "max capacitance violations [sta::max_capacitance_violation_count]"
puts $stream "max fanout violations [sta::max_fanout_violation_count]"
close $stream

write_stage_output

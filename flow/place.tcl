# Setup is the only aim before the clock tree, so the slow corner alone is read.
set corners slow
source [file join [file dirname [info script]] common.tcl]

read_stage_input
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
connect_supplies
check_placement

# REPORTS
estimate_parasitics -placement
set report [file join $flow_dir 5_place_timing.rpt]
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -digits 1 >> $report
report_design_area >> $report

write_stage_output -verilog

# PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
set ::env(PICTURE_DEF) [file rootname $::env(FLOW_OUT)].def
set ::env(PICTURE_PNG) [file join $flow_dir 5_place.png]
exec openroad -no_init -exit [file join [file dirname [info script]] picture.tcl] >@ stdout 2>@ stderr

# STATIC IR
# A first estimate on the placed cells: default switching activity at the
# slow corner, and each macro at the power of its kind in the specification.
source [file join $flow_dir bumps.tcl]
file delete [file join $flow_dir 5_place_ir.rpt]
set macro_power {fakeram_256x128 5.0e-3 fakeregfile_64x64 2.5e-3 fakeram7_256x32 2.0e-3 fakeram_32x46 1.0e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}
set slow_supply 0.63
foreach {net volts} [list $power_net $slow_supply $ground_net 0.0] {
  set sources [file join $flow_dir bumps_$net.vsrc]
  set stream [open $sources w]
  foreach site $bump_sites($net) {
    puts $stream [format "%.3f, %.3f, %.1f, %.3f" {*}$site $bump_pad_size $volts]
  }
  close $stream
  tee -append -file [file join $flow_dir 5_place_ir.rpt] [list analyze_power_grid -net $net -corner slow \
    -vsrc $sources -voltage_file [file join $flow_dir 5_place_ir_$net.csv]]
}

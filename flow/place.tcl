# Setup is the only aim before the clock tree, so the slow corner alone is read.
set corners slow
source [file join [file dirname [info script]] common.tcl]

read_stage_input
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6

# CLOCK GATES AT THEIR FLOPS
# The placer pulls a gate towards its enable logic, because the gated net's
# many pins each weigh little, and left the first gates 35 um from their
# flops on average. Each gate is moved to the centre of the flops that it
# clocks, so that the tree below it stays short. Its enable wire grows
# instead, and is timed and repaired with the rest.
set block [ord::get_db_block]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} {
    error "place: clock gate [$inst getName] clocks nothing"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
  incr moved_gates
}
puts "PLACE $moved_gates clock gates moved to the centre of their flops"

# REFILL BEAT REGISTER
# In the 16 KB part the beat register writes all four data macros. Global
# placement leaves it along the refill pins by the north pair, so it is
# moved into the gap between the two pairs, which reaches both channels
# about equally. Its flops start in rows at the gap's centre, and
# legalization spreads them.
if {$cache_kb == 16} {
  set pair_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend pair_boxes [$inst getBBox]
    }
  }
  set gap_bottom [tcl::mathfunc::min {*}[lmap box $pair_boxes {$box yMax}]]
  set gap_top [tcl::mathfunc::max {*}[lmap box $pair_boxes {$box yMin}]]
  set gap_left [tcl::mathfunc::min {*}[lmap box $pair_boxes {$box xMin}]]
  set gap_right [tcl::mathfunc::max {*}[lmap box $pair_boxes {$box xMax}]]
  set beat_flops {}
  foreach inst [$block getInsts] {
    if {[string match ${instance_prefix}u_frontend.u_refill.beat_data* [string map {\\ ""} [$inst getName]]]} {
      lappend beat_flops $inst
    }
  }
  if {[llength $beat_flops] != 128} {
    error "place: found [llength $beat_flops] flops of the refill beat register, not 128"
  }
  set flop_width [[[lindex $beat_flops 0] getMaster] getWidth]
  set row_height [[[lindex $beat_flops 0] getMaster] getHeight]
  set per_row [expr {($gap_right - $gap_left) / $flop_width}]
  set rows [expr {int(ceil([llength $beat_flops] / double($per_row)))}]
  set start_y [expr {($gap_bottom + $gap_top) / 2 - $rows * $row_height / 2}]
  set index 0
  foreach entry [lsort -dictionary -index 0 [lmap inst $beat_flops {list [$inst getName] $inst}]] {
    set inst [lindex $entry 1]
    $inst setLocation [expr {$gap_left + ($index % $per_row) * $flop_width}] \
      [expr {$start_y + ($index / $per_row) * $row_height}]
    incr index
  }
  puts [format "PLACE %d beat register flops moved between the cache pairs, y %.1f to %.1f um" [llength $beat_flops] \
    [expr {$gap_bottom / double([$block getDbUnitsPerMicron])}] [expr {$gap_top / double([$block getDbUnitsPerMicron])}]]
}

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# Each cluster stays where it was legalized, since later repair and
# legalization need not know that its cells are unloaded.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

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

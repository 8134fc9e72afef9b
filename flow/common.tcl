# PLATFORM
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
}
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

source [file join [file dirname [info script]] part.tcl]
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir

# Every flavour that synthesis may map to is read, so that a netlist with mixed Vt links.
set vt_flavours {R L SL}
set vt_names {R RVT L LVT SL SLVT}

# LEF
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour $vt_flavours {
  read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach master $macro_masters {
  read_lef [file join $lef_dir $master.lef]
}

# LIBERTY
# Standard cells come first, since the first library sets the units (ps, fF).
# The macros have a typical view only, which serves both corners. A stage may
# name fewer corners before it sources this file.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach {corner code} {slow SS fast FF} {
  if {$corner ni $corners} {
    continue
  }
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz]
    }
    read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz]
    read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib]
  }
  foreach master $macro_masters {
    read_liberty -corner $corner [file join $lib_dir $master.lib]
  }
}

# CELL CHOICE
# Fractional drives crowd the pins, DFFHQx4 has no scan twin and the scan
# flops only arrive through the swap, never through repair. A list given by
# the make flow wins, so that synthesis and layout bar the same cells.
if {[info exists ::env(DONT_USE_CELLS)]} {
  set dont_use_cells $::env(DONT_USE_CELLS)
} else {
  set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* SDF* ICG*}
}

# HOLD REPAIR
# The delay cells (HB1xp67 to HB4xp67) are barred with the other weak xp
# sizes, so hold repair built its delay from chains of three or four BUFx4.
# Since release 1.1 the port registers of the refill and redirect ports sit
# behind clock gates, whose branches reach them up to 30 ps after the mean
# arrival that the port budgets count from, so those chains stand on about
# 1,000 port bits that the workload toggles in every cycle. The delay cells
# are freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
#
# The 1.0 GHz grade first repairs hold only where the path keeps
# FLOW_HOLD_SETUP_MARGIN ps of setup, so that no delay cell eats the setup of
# a short input path at the faster clock. A second pass then takes the
# endpoints left short at any setup cost, since hold must close; the release
# record names every delay cell on an input path with its setup slack.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  if {[info exists ::env(FLOW_HOLD_SETUP_MARGIN)] && $::env(FLOW_HOLD_SETUP_MARGIN) ne ""} {
    repair_timing -hold -hold_margin $margin -setup_margin $::env(FLOW_HOLD_SETUP_MARGIN) -hold_missed_only
    lassign [corner_slacks fast min] hold
    puts [format "HOLD %.1f ps at fast after the pass that keeps %s ps of setup" $hold $::env(FLOW_HOLD_SETUP_MARGIN)]
    if {$hold < $margin} {
      repair_timing -hold -hold_margin $margin -hold_missed_only
    }
  } else {
    repair_timing -hold -hold_margin $margin -hold_missed_only
  }
  set_dont_use $::hold_cells
}

set tap_master TAPCELL_ASAP7_75t_R

# FILL
# The largest cell that fits goes first, so decap cells take every gap of
# four sites or more and plain fillers the rest. Decap cells placed after
# routing can break spacing to wires, so the fill goes in ahead of it.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set site_name asap7sc7p5t

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# WIRE RC
# The platform table stops at M7, and the grid analysis fails on a layer
# without resistance. M8 and M9 take the extraction rules' minimum-width values.
source [file join $platform_dir setRC.tcl]
set_layer_rc -layer M8 -resistance 8.45e-03
set_layer_rc -layer M9 -resistance 8.89e-03

proc read_stage_input {} {
  global design_top
  if {[string match *.odb $::env(FLOW_IN)]} {
    read_db $::env(FLOW_IN)
  } else {
    read_verilog $::env(FLOW_IN)
    link_design $design_top
  }
}

proc write_stage_output {args} {
  set out $::env(FLOW_OUT)
  write_db $out
  write_def [file rootname $out].def
  if {"-verilog" in $args} {
    write_verilog [file rootname $out].v
  }
}

# SUPPLIES
set power_net VDD
set ground_net VSS

proc connect_supplies {} {
  global power_net ground_net
  add_global_connection -net $power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
  global_connect
}

# OUTLINE
# The die is an L: its one concave corner is the notch's inner corner. The
# core keeps the same margin on every edge, the notch's included.
proc l_outline {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set points [[$block getDieAreaPolygon] getPoints]
  if {[llength $points] != 6} {
    error "outline: the die has [llength $points] corners, not the six of an L"
  }
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / $dbu}]
  set die_height [expr {[$die yMax] / $dbu}]
  set inner {}
  foreach point $points {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set inner [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  if {$inner eq ""} {
    error "outline: the die has no inner corner"
  }
  set core [$block getCoreArea]
  set margin [expr {([$core xMin] - [$die xMin]) / $dbu}]
  return [dict create die_width $die_width die_height $die_height \
    notch_x [lindex $inner 0] notch_y [lindex $inner 1] margin $margin \
    core_left [expr {[$core xMin] / $dbu}] core_bottom [expr {[$core yMin] / $dbu}] \
    core_right [expr {[$core xMax] / $dbu}] core_top [expr {[$core yMax] / $dbu}]]
}

# TIMING SUMMARY
# Worst slack and total negative slack of each corner, setup and hold, then
# latency and skew of each clock.
proc corner_slacks {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list $worst $total $failing]
}

proc write_timing_summary {report} {
  set stream [open $report w]
  puts $stream [format "%-8s %-6s %10s %12s %8s" corner check wns_ps tns_ps failing]
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      lassign [corner_slacks $corner $delay] worst total failing
      puts $stream [format "%-8s %-6s %10.1f %12.1f %8d" $corner $check $worst $total $failing]
      puts [format "TIMING %s %s worst %.1f ps, total %.1f ps, %d failing ends" $corner $check $worst $total $failing]
    }
  }
  close $stream
  tee -append -file $report {report_clock_latency -digits 1}
  tee -append -file $report {report_clock_skew -digits 1}
  tee -append -file $report {report_clock_skew -hold -digits 1}
  tee -append -file $report {report_design_area}
}

# CLOCK TREES
# The macros' clock pins come off clk before the tree is built, or the tree
# builder gives the macros a tree of their own that arrives well before
# the flops. The caller hangs them on the register tree afterwards.
proc detach_macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq "clk"} {
        lappend pins $iterm
        $iterm disconnect
      }
    }
  }
  return $pins
}

# The platform estimates clock wires at about 51 ohm/um. The tree is routed
# on M5 and above, where M5 has about 19. The skew bound follows the port
# registers' limit of 30 ps about the mean.
proc build_clock_trees {args} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 30 -max_slew 50 {*}$args
}

# FLOW CONSTRAINTS
# The functional constraints hold scan_en at 0, which leaves the shift paths
# out of hold repair, so the flow frees it. Its own paths are timed only at
# the shift period, where they have several nanoseconds, so their setup at
# the core period is not repaired.
proc read_flow_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # In shift all three clocks come from one tester clock, so hold between
  # them counts there. It is checked here on the edges at 0, as in shift,
  # so that hold repair covers the paths between the domains.
  foreach {from to} {clk ring_clk ring_clk clk clk tck tck clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Read on estimated wires, the
# pick reads input setup about 14 ps worse and input hold about 1 ps better
# than on extracted wires, so the 1.0 GHz grade (FLOW_SDC_ON_EXTRACTED) reads
# them again after each extraction. The 900 MHz part keeps release 1.4's
# reading, so that its layout is rebuilt unchanged.
proc read_flow_constraints_on_wires {} {
  if {[info exists ::env(FLOW_SDC_ON_EXTRACTED)] && $::env(FLOW_SDC_ON_EXTRACTED) eq "1"} {
    read_flow_constraints
  }
}

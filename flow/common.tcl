# PLATFORM
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
}
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

set design_top mccall_ifu
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir

# Every flavour that synthesis may map to is read, so that a netlist with mixed Vt links.
set vt_flavours {R L SL}
set vt_names {R RVT L LVT SL SLVT}

set macro_masters {fakeram_256x128 fakeram_32x46 fakeram7_256x32 fakeregfile_64x64}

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
set tap_master TAPCELL_ASAP7_75t_R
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

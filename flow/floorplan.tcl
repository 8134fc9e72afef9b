source [file join [file dirname [info script]] common.tcl]

read_stage_input
set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# AREA BUDGET
# Every DFFHQN becomes the SDFH of the same drive at the scan swap, so that
# growth is taken from the libraries now.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}

# Repair buffers and resizing are allowed 8% of the netlist's cells, and taps
# and row-end caps take about 0.4% of the core (one 0.108 um tap in every
# 25 um of row, plus the ends of rows cut at macros).
set utilization 0.53
set repair_share 0.08
set tap_share 0.004
set planned_cells [expr {$cell_area * (1.0 + $repair_share) + $scan_growth}]
set l_area [expr {($planned_cells + $macro_area) / ($utilization - $tap_share)}]

# OUTLINE
# The L is the bounding box less the execution cluster's notch, 0.45 W by
# 0.5 H in the north-east corner, rounded up to whole steps of 0.432 um
# (eight sites) across and 2.16 um (eight rows) up, so that every edge lies
# on the site, row and lower track grids. The core keeps a margin inside
# every edge of the die, the notch's too.
set margin 2.16

proc core_l_area {die_width die_height notch_width notch_height} {
  global margin
  return [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - $notch_width * $notch_height}]
}

# Each part's bounding box was fixed at its RTL freeze, where the area budget
# above gave 53% of the L, and later netlists keep it, so that the outline,
# pins and bump array stay as integration has them. The 16 KB part's was the
# smallest square box on the grids whose L held the budget of its first
# full pass. A netlist after the freeze plans its budget on that L, and the
# stage stops only where the plan passes 55%, one point under the top of
# the band that the final floorplan check holds, since the placed cells come
# to about a point more than the plan with the spares.
if {$cache_kb == 8} {
  set die_width 187.056
  set die_height 187.920
  set notch_width 84.240
  set notch_height 95.040
} else {
  set die_width 206.928
  set die_height 207.360
  set notch_width 93.312
  set notch_height 103.680
}
set sizing frozen
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_l_area [core_l_area $die_width $die_height $notch_width $notch_height]
set planned_utilization [expr {($planned_cells + $macro_area) / $core_l_area + $tap_share}]
set utilization_ceiling 0.55
if {$planned_utilization > $utilization_ceiling} {
  error [format "floorplan: the netlist plans %.1f%% of the frozen L (%.1f um2), more than %.0f%%" \
    [expr {100 * $planned_utilization}] $core_l_area [expr {100 * $utilization_ceiling}]]
}

puts [format "AREA cells %.1f um2, scan growth %.1f, repair allowance %.1f, macros %.1f" \
  $cell_area $scan_growth [expr {$cell_area * $repair_share}] $macro_area]
puts [format "OUTLINE L area %.1f um2 at 53%%, %.1f um2 %s (%.1f%% planned), die %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f)" \
  $l_area $core_l_area $sizing [expr {100 * $planned_utilization}] $die_width $die_height $notch_width $notch_height $notch_x $notch_y]

# The die is the L polygon itself, so the notch holds no rows and no
# resources for the placer or the router.
set die_polygon [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y \
  $notch_x $die_height  0 $die_height]
set core_polygon [list $margin $margin \
  [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
make_tracks

set core_top [expr {$die_height - $margin}]
set core_right [expr {$die_width - $margin}]

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc expect_count {names count what} {
  if {[llength $names] != $count} {
    error "floorplan: expected $count $what, found [llength $names]: $names"
  }
}

set data_macros [macros_of fakeram_256x128]
set tag_macros [macros_of $tag_master]
set btb_macros [macros_of fakeram7_256x32]
set rf_macros [macros_of fakeregfile_64x64]
expect_count $data_macros [dict get $macro_counts fakeram_256x128] "cache data macros"
expect_count $tag_macros [dict get $macro_counts $tag_master] "cache tag macros"
expect_count $btb_macros [dict get $macro_counts fakeram7_256x32] "BTB macros"
expect_count $rf_macros [dict get $macro_counts fakeregfile_64x64] "register file macros"

lassign [macro_size fakeram_256x128] data_width data_height
lassign [macro_size $tag_master] tag_width tag_height
lassign [macro_size fakeram7_256x32] btb_width btb_height
lassign [macro_size fakeregfile_64x64] rf_width rf_height

# Both banks of the cache need the core's height.
set data_gap [expr {$core_top - $margin - 2 * $data_height}]
if {$data_gap < 0} {
  error "floorplan: the cache column needs a core [expr {2 * $data_height}] um tall"
}

# Macros placed back to back keep a small gap, because abutting ones bring
# their edge obstructions within spacing of each other.
set back_gap 0.54

if {$cache_kb == 8} {
  # Cache column. Bank 0 data stands in the north-west corner and bank 1 in
  # the south-west corner, both flush with the west core edge and mirrored so
  # that their pins face the fetch logic. The refill bus crosses them on M6.
  place_macro -macro_name [lindex $data_macros 0] -orientation MY \
    -location [list $margin [expr {$core_top - $data_height}]]
  place_macro -macro_name [lindex $data_macros 1] -orientation MY \
    -location [list $margin $margin]

  # Each tag macro stands in front of the address and control pins at the top
  # of its data macro, beyond a channel for the data pins.
  set pin_channel 10.8
  set tag_x [expr {$margin + $data_width + $pin_channel}]
  place_macro -macro_name [lindex $tag_macros 0] -orientation MY \
    -location [list $tag_x [expr {$core_top - $tag_height}]]
  place_macro -macro_name [lindex $tag_macros 1] -orientation MY \
    -location [list $tag_x [expr {$margin + $data_height - $tag_height}]]
} else {
  # Cache pairs. Each bank's way 0 data macro stands beyond the refill
  # strip along the west edge with its pins east, and its way 1 macro faces
  # it with its pins west, so that both share one channel of pins, input
  # muxes, fail compares and the F2 row select. The row select's output
  # crosses way 1 on M6. Bank 0's pair is flush with the north core edge and
  # bank 1's with the south, which leaves the refill beat register between
  # them, about as far from either channel.
  foreach name [concat $data_macros $tag_macros] {
    set plain [string map {\\ ""} $name]
    if {![regexp {bank\w*\[(\d)\].*way\[(\d)\]\.u_(data|tags)\.} $plain -> bank way kind]} {
      error "floorplan: cannot tell bank and way of cache macro $name"
    }
    if {[info exists cache_macro($kind,$bank,$way)] || $bank > 1 || $way > 1} {
      error "floorplan: cache macro $name repeats or exceeds bank 1 way 1"
    }
    set cache_macro($kind,$bank,$way) $name
  }

  set refill_strip 10.8
  set pair_channel 10.8
  set way_x [list [expr {$margin + $refill_strip}] [expr {$margin + $refill_strip + $data_width + $pair_channel}]]
  set way_orientation {MY R0}
  set bank_y [list [expr {$core_top - $data_height}] $margin]
  foreach bank {0 1} y $bank_y {
    foreach way {0 1} x $way_x orientation $way_orientation {
      place_macro -macro_name $cache_macro(data,$bank,$way) -orientation $orientation -location [list $x $y]
    }
  }

  # Each bank's two tag macros stand back to back with its way 1 macro, at
  # the pair's address and control pins, one above the other with their pins
  # east, where the F1 compare takes their rows and drives the way enables
  # back across the pair.
  set tag_x [expr {[lindex $way_x 1] + $data_width + $back_gap}]
  set tag_gap 1.08
  foreach bank {0 1} y $bank_y {
    set top [expr {$y + $data_height}]
    foreach way {0 1} {
      place_macro -macro_name $cache_macro(tags,$bank,$way) -orientation MY \
        -location [list $tag_x [expr {$top - ($way + 1) * $tag_height - $way * $tag_gap}]]
    }
  }
}

# BTB pair, back to back against the north core edge halfway between the tag
# column and the notch, with bank 0 facing west and bank 1 facing east.
set north_west_left [expr {$tag_x + $tag_width}]
set north_west_right [expr {$notch_x - $margin}]
set btb_x [expr {($north_west_left + $north_west_right - $back_gap) / 2 - $btb_width}]
place_macro -macro_name [lindex $btb_macros 0] -orientation R0 \
  -location [list $btb_x [expr {$core_top - $btb_height}]]
place_macro -macro_name [lindex $btb_macros 1] -orientation MY \
  -location [list [expr {$btb_x + $btb_width + $back_gap}] [expr {$core_top - $btb_height}]]

# Placement snaps a macro to the track grid, which can lift one that stands
# flush with the north edge up to a grid step past the core. Such a macro is
# placed again, lowered by the overshoot.
foreach name [concat $data_macros $tag_macros $btb_macros] {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set over [expr {[um [$box yMax]] - $core_top}]
  if {$over > 0} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -orientation [$inst getOrient] \
      -location [list [um [$box xMin]] [expr {[um [$box yMin]] - $over - 0.1}]]
  }
}

# Register file block under the notch, flush with the south core edge. Copy k
# of bank A (pins east) faces copy k of bank B (pins west) across a channel
# that holds their live-value mux. Copies 0 and 1 feed issue slot 0 and form
# the west column, copies 2 and 3 the east column, with the higher copy of
# each column in the top row. Neighbouring pairs stand back to back.
set rf_channel 6.8
set rf_row_gap 6.0
set pair_width [expr {2 * $rf_width + $rf_channel}]
set rf_block_width [expr {2 * $pair_width + $back_gap}]
set rf_block_x [expr {($notch_x + $die_width) / 2 - $rf_block_width / 2}]

foreach name $rf_macros {
  if {![regexp -nocase {rf_?([ab])} $name -> bank] || ![regexp {(\d)} $name -> copy]} {
    error "floorplan: cannot tell bank and copy of register file macro $name"
  }
  set bank [string tolower $bank]
  if {[info exists rf_copy($bank$copy)] || $copy > 3} {
    error "floorplan: register file macro $name repeats or exceeds bank $bank copy $copy"
  }
  set rf_copy($bank$copy) $name
}

for {set copy 0} {$copy < 4} {incr copy} {
  set column [expr {$copy / 2}]
  set row [expr {$copy % 2}]
  set pair_x [expr {$rf_block_x + $column * ($pair_width + $back_gap)}]
  set pair_y [expr {$margin + $row * ($rf_height + $rf_row_gap)}]
  place_macro -macro_name $rf_copy(a$copy) -orientation MY -location [list $pair_x $pair_y]
  place_macro -macro_name $rf_copy(b$copy) -orientation R0 \
    -location [list [expr {$pair_x + $rf_width + $rf_channel}] $pair_y]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
# Row ends get a tap as well, which covers the short rows in the channels.
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Pins are spread evenly over their stretch of edge on the given layers in
# turn, each on a track of its layer. Outer edge pins touch the die edge.
# Notch pins stand 0.1 um inside the L, because the router counts the notch
# as an obstruction and a pin on the edge breaks its spacing there.
set pin_length 0.2
set notch_clearance 0.1

proc place_edge_pins {pins side from to layers {covered {}}} {
  global notch_x notch_y pin_length notch_clearance
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {($to - $from) / double([llength $pins])}]
  set index 0
  foreach pin $pins {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    foreach span $covered {
      lassign $span low high covered_layer
      if {$position >= $low && $position <= $high} {
        set layer $covered_layer
      }
    }
    set tech_layer [$tech findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$side in {south notch_south}} {
      lassign [$grid getGridPatternX 0] origin tracks pitch
    } else {
      lassign [$grid getGridPatternY 0] origin tracks pitch
    }
    set along [expr {$position * $dbu}]
    set along [um [expr {$origin + $pitch * round(($along - $origin) / $pitch)}]]
    set width [um [$tech_layer getWidth]]
    switch $side {
      south {
        set location [list $along [expr {$pin_length / 2}]]
      }
      west {
        set location [list [expr {$pin_length / 2}] $along]
      }
      notch_south {
        set location [list $along [expr {$notch_y - $notch_clearance - $pin_length / 2}]]
      }
      notch_west {
        set location [list [expr {$notch_x - $notch_clearance - $pin_length / 2}] $along]
      }
    }
    if {$side in {south notch_south}} {
      set size [list $width $pin_length]
    } else {
      set size [list $pin_length $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc port_names {pattern {except ""}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && ($except eq "" || ![string match $except $name])} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Refill on the west edge, on M6 so that it crosses the cache column. In
# the 16 KB part the pins in front of the way 0 data macros stay on M6, since
# M4 lies inside the macros' obstruction, and the others alternate on M4
# and M6.
set refill_pins [concat [port_names l2_req_*] [port_names l2_rsp_valid] [port_names l2_rsp_ready] \
  [port_names l2_rsp_id] [port_names l2_rsp_addr*] [port_names l2_rsp_beat*] \
  [port_names l2_rsp_error] [port_names l2_rsp_data*]]
if {$cache_kb == 8} {
  place_edge_pins $refill_pins west $margin $core_top {M6}
} else {
  set covered {}
  foreach bank {0 1} {
    set box [[$block findInst $cache_macro(data,$bank,0)] getBBox]
    lappend covered [list [um [$box yMin]] [um [$box yMax]] M6]
  }
  place_edge_pins $refill_pins west $margin $core_top {M4 M6} $covered
}

# Issue and writeback on the notch's south edge, above the register file.
# Issue slot 0 takes the west part, its operands over its own read copies,
# writeback the middle, where both columns are reached, and issue slot 1
# the east part, again with its operands over its read copies.
set notch_south_pins [concat [port_names iss0_* *_data*] [port_names iss0_rs*_data*] \
  [port_names wb0_*] [port_names wb1_*] \
  [port_names iss1_rs*_data*] [port_names iss1_* *_data*]]
place_edge_pins $notch_south_pins notch_south [expr {$notch_x + $margin}] $core_right {M5 M7}

# Redirect on the notch's west edge, beside the fetch logic.
place_edge_pins [port_names redir_*] notch_west [expr {$notch_y + $margin}] $core_top {M4 M6}

# Ring, TAP, scan, clock and reset on the south edge west of the register
# file, with the clock near the inner corner of the L.
set south_pins [concat [port_names ring_*] tck tms tdi tdo trst_n [port_names scan_in*] \
  scan_en test_mode rst_n clk [port_names scan_out*]]
place_edge_pins $south_pins south $margin [expr {$notch_x - $margin}] {M5 M7}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: $unplaced"
}

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

write_stage_output

# Sourced by place.tcl after global placement, with the design in memory.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLUSTER PLAN
# Sites stand on a regular grid over the core, 8 by 8 in the bounding box,
# which leaves every open point of the core within 16.6 um of a site. A site
# inside the notch is dropped, and one on a macro or its halo moves to the
# nearest free point. Where a move leaves cells beyond the reach, a site is
# added at the farthest of them.
set spare_columns 8
set spare_rows 8

# The reach is 20 um. Sites are planned for 2 um less, and every pin counts
# as a cell, because the port buffers and the repair cells of later stages
# are not there yet.
set spare_reach 18.0
set spare_merge 6.0
set spare_vt R

# Control logic gets the larger mix. A site counts as control when at least
# this share of the flops within its reach hold control state, and they are
# at least this many. A site with fewer flops near it takes the datapath mix,
# since a site in an empty margin serves pins and port buffers only.
set spare_control_share 0.30
set spare_control_flops 50
set spare_control_radius 20.0
set datapath_registers {
  *u_window.gen_entry*
  *u_queue.entry*
  *u_btb.valid_group*
  *r1_entry_q*
  *r2_payload_q*
  *issue_payload_q*
  *issue_rs1_q*
  *issue_rs2_q*
  *_data_q*
  *beat_data*
  *u_node.*_data*
  *u_regs.ack_data*
  *u_tap.dr*
}

# Every cluster carries each gate kind, so that every kind lies within the
# reach of every cell. The control mix adds the inverters and two-input
# gates that a change of control logic uses most.
set control_mix {
  INVx2 3 BUFx2 1 NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1
  AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 1 SDFHx1 1
}
set datapath_mix {
  INVx2 1 BUFx2 1 NAND2x1 1 NOR2x1 1 NAND3x1 1 NOR3x1 1
  AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 1 SDFHx1 1
}

# The inverters and buffers hang on the tie-high, every other input on the
# tie-low, so that each tie drives one short net inside its cluster.
set tie_high_masters {INVx2 BUFx2}

proc spare_master {name} {
  global db spare_vt
  set master [$db findMaster ${name}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_$spare_vt"
  }
  return $master
}

# FREE AREA
# A point is free when it lies in the core and on no macro with its halo and
# no hard blockage. The notch is such a blockage.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round(2.0 * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set taken_boxes [concat $macro_boxes $blockage_boxes]
set core [$block getCoreArea]
set core_box [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc free_point {x y} {
  global core_box taken_boxes
  expr {[inside $x $y $core_box] && ![inside $x $y $taken_boxes]}
}

# Nearest free point on a 1 um raster, searched ring by ring.
proc nearest_free {x y} {
  global dbu
  set step [expr {round($dbu)}]
  for {set ring 0} {$ring <= 60} {incr ring} {
    set best {}
    set best_distance 1e30
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[free_point $px $py]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# STANDARD CELLS
# Global placement leaves some cells on blockages, and legalization will move
# them to the nearest free point, so they count there.
set cell_points {}
set control_flops {}
set datapath_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![free_point {*}$point]} {
    set free [nearest_free {*}$point]
    if {$free ne ""} {
      set point $free
    }
  }
  lappend cell_points $point
  if {[$master isSequential]} {
    set name [string map {\\ ""} [$inst getName]]
    set datapath 0
    foreach pattern $datapath_registers {
      if {[string match $pattern $name]} {
        set datapath 1
        break
      }
    }
    if {$datapath} {
      lappend datapath_flops $point
    } else {
      lappend control_flops $point
    }
  }
}

# A port buffer lands at the free point nearest its pin. Pins are taken on a
# 2 um raster, which is finer than their buffers' spread.
set pin_raster [expr {round(2.0 * $dbu)}]
set pin_points {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2) / $pin_raster * $pin_raster}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2) / $pin_raster * $pin_raster}]
    dict set pin_points $x,$y [list $x $y]
  }
}
dict for {key point} $pin_points {
  set free [nearest_free {*}$point]
  if {$free ne ""} {
    lappend cell_points $free
  }
}

# SITES
set die [$block getDieArea]
set sites {}
proc add_site {point} {
  global sites spare_merge dbu
  lassign $point x y
  foreach site $sites {
    if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < $spare_merge * $dbu} {
      return 0
    }
  }
  lappend sites $point
  return 1
}

for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set x [expr {round([$die xMin] + ($column + 0.5) * [$die dx] / $spare_columns)}]
    set y [expr {round([$die yMin] + ($row + 0.5) * [$die dy] / $spare_rows)}]
    if {[inside $x $y $blockage_boxes]} {
      continue
    }
    set point [nearest_free $x $y]
    if {$point ne ""} {
      add_site $point
    }
  }
}

# Each point keeps its distance to the nearest site, updated as sites are
# added.
set nearest_distance {}
foreach point $cell_points {
  lappend nearest_distance 1e30
}

proc farthest_cell {} {
  global cell_points sites nearest_distance checked_sites
  foreach site [lrange $sites $checked_sites end] {
    lassign $site site_x site_y
    set index 0
    foreach point $cell_points {
      set distance [expr {hypot($site_x - [lindex $point 0], $site_y - [lindex $point 1])}]
      if {$distance < [lindex $nearest_distance $index]} {
        lset nearest_distance $index $distance
      }
      incr index
    }
  }
  set checked_sites [llength $sites]
  set worst_distance -1
  set worst {}
  set index 0
  foreach distance $nearest_distance {
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst [lindex $cell_points $index]
    }
    incr index
  }
  return [list $worst $worst_distance]
}

set checked_sites 0
lassign [farthest_cell] worst worst_distance
while {$worst_distance > $spare_reach * $dbu} {
  set point [nearest_free {*}$worst]
  if {$point eq "" || ![add_site $point]} {
    error [format "spares: no new site serves the point at (%.1f, %.1f) um" \
      [expr {[lindex $worst 0] / $dbu}] [expr {[lindex $worst 1] / $dbu}]]
  }
  lassign [farthest_cell] worst worst_distance
}
puts [format "SPARES %d cluster sites, farthest cell %.1f um from a site" [llength $sites] [expr {$worst_distance / $dbu}]]

# ROOM FOR A CHANGE
# A change of CTRL's size takes three AOI22, one a cluster, and more two-input
# gates than two datapath mixes hold, so the issue select and the ring
# registers, where the spare list checks room for one, need three sites
# within the reach of their named cells, one of them with the control mix.
# Where a placement leaves fewer, a control site is added at the free point
# nearest the unit's centre.
set room_units [list ${instance_prefix}u_backend.u_issue_select.* ${instance_prefix}u_ring.u_regs.*]
set room_count 3
set room_sites {}
foreach pattern $room_units {
  set unit_points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend unit_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $unit_points]} {
    error "spares: no cell matches $pattern"
  }
  set near 0
  foreach site $sites {
    foreach point $unit_points {
      if {hypot([lindex $site 0] - [lindex $point 0], [lindex $site 1] - [lindex $point 1]) <= $spare_reach * $dbu} {
        incr near
        break
      }
    }
  }
  if {$near < $room_count} {
    set centre [list [expr {round([tcl::mathop::+ {*}[lmap point $unit_points {lindex $point 0}]] / [llength $unit_points])}] \
      [expr {round([tcl::mathop::+ {*}[lmap point $unit_points {lindex $point 1}]] / [llength $unit_points])}]]
    set point [nearest_free {*}$centre]
    if {$point ne "" && [add_site $point]} {
      lappend room_sites $point
    }
    puts [format "SPARES %s: %d sites within %.0f um of its %d cells, %s" $pattern $near $spare_reach \
      [llength $unit_points] [expr {$point ne "" && $point in $room_sites ? "control site added" : "no site added"}]]
  }
}

# CLUSTERS
proc count_near {points x y} {
  global spare_control_radius dbu
  set count 0
  foreach point $points {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $spare_control_radius * $dbu} {
      incr count
    }
  }
  return $count
}

set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]

# Each site's mix first. The plan holds at least release 1.4's 855 spares, so
# that each grade keeps the same room for changes: where the sites' own mixes
# give fewer, the datapath sites with the most control flops near them take
# the control mix, one at a time.
set spare_min_count 855
set site_kinds {}
set site_flops {}
foreach site $sites {
  lassign $site x y
  set control [count_near $control_flops $x $y]
  set datapath [count_near $datapath_flops $x $y]
  lappend site_flops [list $control $datapath]
  if {$site in $room_sites || ($control >= $spare_control_flops && $control >= $spare_control_share * ($control + $datapath))} {
    lappend site_kinds control
  } else {
    lappend site_kinds datapath
  }
}
proc mix_count {mix} {
  return [expr {2 + [tcl::mathop::+ {*}[dict values $mix]]}]
}
proc planned_count {} {
  global site_kinds control_mix datapath_mix
  set total 0
  foreach kind $site_kinds {
    incr total [mix_count [expr {$kind eq "control" ? $control_mix : $datapath_mix}]]
  }
  return $total
}
set upgrades {}
foreach index [lsort -integer -decreasing -index 1 [lmap flops $site_flops index [lsearch -all $site_kinds *] {list $index [lindex $flops 0]}]] {
  if {[planned_count] >= $spare_min_count} {
    break
  }
  lassign $index site_index
  if {[lindex $site_kinds $site_index] eq "datapath"} {
    lset site_kinds $site_index control
    lappend upgrades $site_index
  }
}
if {[llength $upgrades]} {
  puts [format "SPARES %d datapath sites take the control mix to reach %d spares" [llength $upgrades] $spare_min_count]
}

set plan [open [file join $flow_dir spare_plan.tsv] w]
puts $plan "# Written by flow/spares.tcl: every planned spare cell with its cluster's site."
puts $plan "cluster\tkind\tsite_x_um\tsite_y_um\tinstance\tmaster"
set cluster 0
set spare_count 0
set control_clusters 0
foreach site $sites kind $site_kinds flops $site_flops {
  lassign $site x y
  lassign $flops control datapath
  set mix $datapath_mix
  if {$kind eq "control"} {
    set mix $control_mix
    incr control_clusters
  }
  puts [format "SPARES cluster %d at (%.1f, %.1f) um: %d control and %d datapath flops within %.0f um, %s mix" \
    $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] $control $datapath $spare_control_radius $kind]

  set prefix spare_${cluster}_
  set tie_low [odb::dbInst_create $block [spare_master TIELOx1] ${prefix}tie_low]
  set tie_high [odb::dbInst_create $block [spare_master TIEHIx1] ${prefix}tie_high]
  set low_net [odb::dbNet_create $block ${prefix}low]
  set high_net [odb::dbNet_create $block ${prefix}high]
  [$tie_low findITerm L] connect $low_net
  [$tie_high findITerm H] connect $high_net
  set members [list $tie_low $tie_high]

  foreach {name count} $mix {
    set master [spare_master $name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}[string tolower $name]_$index]
      set net [expr {$name in $tie_high_masters ? $high_net : $low_net}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend members $inst
    }
  }

  # Cells start in a block of rows around the site, and legalization moves
  # them into the free sites nearby.
  set row_height [[[lindex $members 0] getMaster] getHeight]
  set cursor_x [expr {$x - round(2.0 * $dbu)}]
  set cursor_y [expr {$y - 2 * $row_height}]
  foreach inst $members {
    if {$cursor_x + [[$inst getMaster] getWidth] > $x + round(2.0 * $dbu)} {
      set cursor_x [expr {$x - round(2.0 * $dbu)}]
      incr cursor_y $row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x [[$inst getMaster] getWidth]
    puts $plan [format "%d\t%s\t%.3f\t%.3f\t%s\t%s" $cluster $kind [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [$inst getName] [[$inst getMaster] getName]]
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    incr spare_count
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  lappend spare_clusters [list $cluster $kind $x $y]
  incr cluster
}
close $plan
puts [format "SPARES %d cells in %d clusters (%d control, %d datapath)" \
  $spare_count $cluster $control_clusters [expr {$cluster - $control_clusters}]]

set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo flow part.tcl]

# PLAN
set planned_utilization 0.53
set utilization_band {0.50 0.56}
set notch_width_share 0.45
set notch_height_share 0.5
set share_tolerance 0.01
set keep_out_x 1.08
set keep_out_y 0.54
set top_signal_layer M7
set chain_count 16
set chain_spread 0.05
set edge_tolerance 0.5

# Once the chains are stitched, the flow sets SCAN_CHAINS=required, and an
# unstitched database then fails.
set chains_required [expr {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) eq "required"}]
set pin_sides {
  west        {l2_*}
  notch_south {iss0_* iss1_* wb0_* wb1_*}
  notch_west  {redir_*}
  south       {ring_* tck tms tdi tdo trst_n scan_* test_mode clk rst_n}
}
# Pin edges of the cache macros, by instance. The 16 KB part's way 1 data
# macros face their way 0 macros across the pair's channel.
if {$cache_kb == 8} {
  set facing {*.u_data.u_macro east *.u_tags.u_macro east}
} else {
  set facing {{*.way\[0\].u_data.u_macro} east {*.way\[1\].u_data.u_macro} west *.u_tags.u_macro east}
}
set unrotated {R0 MX MY R180}
set west_macro_reach 15.0
set front_layer M6

# INPUT
# The placed database by default; a DEF serves too, for a session without it.
if {[info exists ::env(FLOW_IN)]} {
  set database $::env(FLOW_IN)
} else {
  set database [file join $repo build flow 5_place.odb]
}
if {![file exists $database]} {
  puts "FAIL input: $database does not exist"
  exit 1
}
if {[string match *.def $database]} {
  if {[info exists ::env(PLATFORM_DIR)]} {
    set lef_dir [file join $::env(PLATFORM_DIR) lef]
  } else {
    set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
  }
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach name [list asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                {*}$macro_masters] {
    read_lef [file join $lef_dir $name.lef]
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# A bad-input case edits the database in memory first.
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
  puts "CASE $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

# USED SPARES LIST
source [file join $repo scripts spare_used.tcl]
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {[catch {read_used_spares $used_file} used_spares]} {
  puts "FAIL input: $used_spares"
  puts "FLOORPLAN CHECK FAIL: input"
  exit 1
}

set failures {}
set not_checked {}

proc result {name ok figure {reason ""}} {
  global failures
  if {$ok} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure; $reason"
    lappend failures $name
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# OUTLINE
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
# The router's shell gives the corners as a list of pairs, OpenROAD as a vector of points.
set points [[$block getDieAreaPolygon] getPoints]
if {[string match *vector* $points]} {
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
  }
} else {
  set corners $points
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set inner {}
foreach point $corners {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    lappend inner $point
  }
}
set l_shape [expr {[llength $corners] == 6 && [llength $inner] == 1}]
if {$l_shape} {
  lassign [lindex $inner 0] notch_x notch_y
  set l_shape [expr {[lsearch -exact $corners [list [$die xMax] $notch_y]] >= 0 &&
                     [lsearch -exact $corners [list $notch_x [$die yMax]]] >= 0}]
}
if {!$l_shape} {
  result outline 0 "die corners $corners" "the die is not an L with its notch in the north-east corner"
  puts "FLOORPLAN CHECK FAIL: the outline is no L, so no other check can run"
  exit 1
}
set notch_width [um [expr {[$die xMax] - $notch_x}]]
set notch_height [um [expr {[$die yMax] - $notch_y}]]
set width_share [expr {$notch_width / $die_width}]
set height_share [expr {$notch_height / $die_height}]
result outline [expr {abs($width_share - $notch_width_share) <= $share_tolerance &&
                      abs($height_share - $notch_height_share) <= $share_tolerance}] \
  [format "die %.3f x %.3f um, notch %.3f x %.3f um (%.3f W, %.3f H)" \
    $die_width $die_height $notch_width $notch_height $width_share $height_share] \
  "the notch must be $notch_width_share W by $notch_height_share H"

# UTILIZATION
# The core is the bounding box less the notch grown by the core margin.
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set core_notch_width [um [expr {[$core xMax] - ($notch_x - $margin)}]]
set core_notch_height [um [expr {[$core yMax] - ($notch_y - $margin)}]]
set l_core_area [expr {[um [$core dx]] * [um [$core dy]] - $core_notch_width * $core_notch_height}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / $l_core_area}]
set logic_utilization [expr {($cell_area - $spare_area + $macro_area) / $l_core_area}]
lassign $utilization_band low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the L core (%.1f um2): cells and taps %.1f um2 with %.1f um2 of spares, macros %.1f um2, plan %.0f%%; %.1f%% without the spares" \
    [expr {100 * $utilization}] $l_core_area $cell_area $spare_area $macro_area [expr {100 * $planned_utilization}] \
    [expr {100 * $logic_utilization}]] \
  [format "outside the band of %.0f%% to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]]

# NOTCH
set notch_x2 [$die xMax]
set notch_y2 [$die yMax]
set in_notch {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y $notch_x2 $notch_y2]} {
    lappend in_notch "cell [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $notch_x $notch_y $notch_x2 $notch_y2]} {
        lappend in_notch "pin [$bterm getName]"
      }
    }
  }
}
set signal_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_x $notch_y $notch_x2 $notch_y2]} {
        lappend in_notch "supply wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    incr signal_shapes
    if {[overlaps $shape $notch_x $notch_y $notch_x2 $notch_y2]} {
      lappend in_notch "wire of [$net getName]"
    }
  }
}
result notch [expr {[llength $in_notch] == 0}] \
  "[llength $in_notch] objects in the notch ($signal_shapes signal wire shapes looked at)" \
  "[lrange $in_notch 0 9]"

# KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo_x [expr {round($keep_out_x * $dbu)}]
set halo_y [expr {round($keep_out_y * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $keep_out_x um across or $keep_out_y um up of [llength $macros] macros" \
  "[lrange $intruders 0 9]"

# PIN SIDES
set tolerance [expr {round($edge_tolerance * $dbu)}]
proc on_side {box side} {
  global die notch_x notch_y tolerance
  switch $side {
    west {
      return [expr {[$box xMin] <= [$die xMin] + $tolerance}]
    }
    south {
      return [expr {[$box yMin] <= [$die yMin] + $tolerance}]
    }
    notch_south {
      return [expr {[$box yMax] <= $notch_y && [$box yMax] >= $notch_y - $tolerance &&
                    [$box xMin] >= $notch_x}]
    }
    notch_west {
      return [expr {[$box xMax] <= $notch_x && [$box xMax] >= $notch_x - $tolerance &&
                    [$box yMin] >= $notch_y}]
    }
  }
}
set misplaced {}
set unassigned {}
set placed_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set sides {}
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend sides $side
        break
      }
    }
  }
  if {[llength $sides] != 1} {
    lappend unassigned $name
    continue
  }
  set side [lindex $sides 0]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  foreach box $boxes {
    if {![on_side $box $side]} {
      lappend misplaced "$name (not on $side)"
      break
    }
  }
  incr placed_count
}
result pin_sides [expr {[llength $misplaced] == 0 && [llength $unassigned] == 0}] \
  "$placed_count ports on their interface's edge, [llength $misplaced] off it, [llength $unassigned] of no interface" \
  "[lrange [concat $misplaced $unassigned] 0 9]"

# West edge pins in front of a macro by that edge must cross it on M6, since
# M4 lies inside the macro's obstruction and M5 and M7 run along the edge.
set front_spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [um [expr {[$box xMin] - [$die xMin]}]] <= $west_macro_reach} {
    lappend front_spans [list [$box yMin] [$box yMax]]
  }
}
set front_pins 0
set wrong_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {![on_side $box west]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach span $front_spans {
        lassign $span low high
        if {$y >= $low && $y <= $high} {
          incr front_pins
          if {[[$box getTechLayer] getName] ne $front_layer} {
            lappend wrong_layers "[$bterm getName] on [[$box getTechLayer] getName]"
          }
          break
        }
      }
    }
  }
}
result pin_layers [expr {[llength $wrong_layers] == 0}] \
  "$front_pins west pins in front of [llength $front_spans] macros by the west edge, [llength $wrong_layers] off $front_layer" \
  "[lrange $wrong_layers 0 9]"

# MACROS
set found_counts [dict create]
foreach macro $macros {
  dict incr found_counts [[$macro getMaster] getName]
}
set count_faults {}
foreach master [lsort -unique [concat [dict keys $macro_counts] [dict keys $found_counts]]] {
  set planned [expr {[dict exists $macro_counts $master] ? [dict get $macro_counts $master] : 0}]
  set found [expr {[dict exists $found_counts $master] ? [dict get $found_counts $master] : 0}]
  if {$found != $planned} {
    lappend count_faults "$found $master against $planned"
  }
}
result macros [expr {[llength $count_faults] == 0}] \
  "[llength $macros] macros of $design_top ([join [lmap {master count} $macro_counts {format "%d %s" $count $master}] {, }])" \
  "[join $count_faults {, }]"

# MACRO ORIENTATION
set wrong {}
foreach macro $macros {
  set orient [$macro getOrient]
  if {$orient ni $unrotated} {
    lappend wrong "[$macro getName] turned $orient"
    continue
  }
  set side ""
  foreach {pattern facing_side} $facing {
    if {[string match $pattern [string map {\\ ""} [$macro getName]]]} {
      set side $facing_side
      break
    }
  }
  if {$side eq ""} {
    continue
  }
  set centre [expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {($side eq "east" && [$box xMin] < $centre) || ($side eq "west" && [$box xMax] > $centre)} {
      lappend wrong "[$macro getName] pins not facing $side"
      break
    }
  }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros, [llength $wrong] turned or facing the wrong way" "[lrange $wrong 0 9]"

# ROUTING LAYERS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set highest [$block getMaxRoutingLayer]
if {$highest <= 0} {
  puts "NOT CHECKED routing_range: the input records no routing layer range, as a DEF keeps none"
  lappend not_checked routing_range
} else {
  result routing_range [expr {$highest <= $top_level}] \
    "signals may use M[$block getMinRoutingLayer] to M$highest" "the range reaches above $top_signal_layer"
}
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend above "wire of [$net getName]"
      break
    }
  }
}
result routing_layers [expr {[llength $above] == 0}] \
  "[llength $above] signal pins or wires above $top_signal_layer" \
  "[lrange $above 0 9]"

# SCAN
# Buffers and inverters are looked through, and a clock gate from its
# output to its clock; a lockup latch passes D to Q.
proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}
proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}
proc is_latch {master_name} {
  return [regexp {^(DLL|DHL)} $master_name]
}

# The port or cell output that drives a net, and the inversions on the way.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_inverter $master_name]} {
      incr inversions
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    } elseif {![is_buffer $master_name]} {
      return [list cell $inst $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

# A used spare flop is a scan flop like any other, on scan_en and in a chain.
set scan_flops {}
set plain_flops {}
set spare_flops {}
set spare_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set spare [expr {[is_spare_name $name] && ![dict exists $used_spares $name]}]
  if {$spare && [string match SDF* $master_name]} {
    lappend spare_flops $inst
  } elseif {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master_name]} {
    lappend plain_flops $name
  } elseif {$spare} {
    lappend spare_gates $inst
  }
}

# SPARE FLOPS
# An unused spare flop stays out of the chains and the trees: every input
# hangs on the tie-low of its own cluster.
if {[llength $spare_flops] > 0 || $chains_required} {
  set spare_faults {}
  foreach flop $spare_flops {
    regexp {^spare_([0-9]+)_} [$flop getName] -> cluster
    foreach pin {CLK D SI SE} {
      set net [[$flop findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
        lappend spare_faults "[$flop getName]/$pin"
      }
    }
  }
  result spare_flops [expr {[llength $spare_flops] > 0 && [llength $spare_faults] == 0}] \
    "[llength $spare_flops] spare flops, [llength $spare_faults] pins off their cluster's tie-low" \
    [expr {[llength $spare_flops] == 0 ? "the layout holds no spare flop" : [lrange $spare_faults 0 9]}]
}

# SPARE GATES
if {[llength $spare_gates] > 0 || $chains_required} {
  set gate_faults {}
  foreach gate $spare_gates {
    regexp {^spare_([0-9]+)_} [$gate getName] -> cluster
    foreach iterm [$gate getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net_name ni [list spare_${cluster}_low spare_${cluster}_high]} {
          lappend gate_faults "[$gate getName]/[$mterm getName] on [expr {$net_name eq {} ? {no net} : $net_name}]"
        }
      } elseif {$net_name ne ""} {
        lappend gate_faults "[$gate getName]/[$mterm getName] drives $net_name"
      }
    }
  }
  result spare_gates [expr {[llength $spare_gates] > 0 && [llength $gate_faults] == 0}] \
    "[llength $spare_gates] spare gates, [llength $gate_faults] pins off their cluster's ties or driving a net" \
    [expr {[llength $spare_gates] == 0 ? "the layout holds no spare gate" : [lrange $gate_faults 0 9]}]
}

# USED SPARES
set used_faults {}
set wired 0
dict for {instance entry} $used_spares {
  set faults [used_spare_faults $block $instance $entry]
  incr wired [expr {[llength $faults] == 0}]
  lappend used_faults {*}$faults
}
result spare_used [expr {[llength $used_faults] == 0}] \
  [format "%d spares listed as used (%s), %d wired as listed" [dict size $used_spares] \
    [expr {$used_file eq "" ? "no list given" : [file tail $used_file]}] $wired] \
  [lrange $used_faults 0 9]

# SCAN FLOPS
set enable_faults {}
foreach flop $scan_flops {
  lassign [source_of [[$flop findITerm SE] getNet]] kind port inversions
  if {$kind ne "port" || $port ne "scan_en" || $inversions % 2 != 0} {
    lappend enable_faults [$flop getName]
  }
}
result scan_flops [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0 && [llength $enable_faults] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops, [llength $enable_faults] with SE not on scan_en" \
  "[lrange [concat $plain_flops $enable_faults] 0 9]"

set looped 0
foreach flop $scan_flops {
  lassign [source_of [[$flop findITerm SI] getNet]] kind driver
  if {$kind eq "cell" && $driver eq $flop} {
    incr looped
  }
}

# From a net, the next elements of a chain: scan inputs, lockup latches or a
# scan-out port, looked for through buffers and inverters.
proc chain_successors {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master_name] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_latch $master_name] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {$depth < 16 && ([is_buffer $master_name] || [is_inverter $master_name])} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_successors $out [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc clock_port {flop} {
  return [lindex [source_of [[$flop findITerm CLK] getNet]] 1]
}

if {$looped == [llength $scan_flops] && !$chains_required} {
  puts "NOT CHECKED scan_chains: not stitched yet, every scan input is on its own flop's output"
  lappend not_checked scan_chains
} elseif {$looped > 0} {
  result scan_chains 0 "$looped of [llength $scan_flops] scan inputs still on their own flop's output" \
    [expr {$looped == [llength $scan_flops] ? "the chains are not stitched" : "the chains are stitched only in part"}]
} else {
  set lengths {}
  set chain_faults {}
  set visited 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      lappend chain_faults "no port scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domain ""
    set latched 0
    set end ""
    while {$end eq ""} {
      set next [chain_successors $net 0]
      if {[llength $next] != 1} {
        set end "chain $chain forks or stops after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      switch $kind {
        port {
          set end $object
        }
        latch {
          set latched 1
          set net [[$object findITerm Q] getNet]
        }
        flop {
          set clock [clock_port $object]
          if {$domain ne "" && $clock ne $domain && !$latched} {
            lappend chain_faults "chain $chain goes from $domain to $clock without a lockup latch"
          }
          set domain $clock
          set latched 0
          incr length
          incr visited
          set net [[$object findITerm QN] getNet]
          if {$length > [llength $scan_flops]} {
            set end "chain $chain loops"
          }
        }
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend chain_faults "chain $chain ends at $end"
    }
    lappend lengths $length
  }
  if {$visited != [llength $scan_flops]} {
    lappend chain_faults "$visited flops in chains of [llength $scan_flops]"
  }
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set shortest [tcl::mathfunc::min $longest {*}$lengths]
  set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
  if {$spread > $chain_spread} {
    lappend chain_faults [format "lengths %d to %d differ by %.1f%%" $shortest $longest [expr {100 * $spread}]]
  }
  result scan_chains [expr {[llength $chain_faults] == 0}] \
    "[llength $lengths] chains of $shortest to $longest flops" "[lrange $chain_faults 0 9]"
}

# VERDICT
if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAIL: [join $failures {, }]"
  exit 1
}
if {[llength $not_checked] > 0} {
  puts "FLOORPLAN CHECK PASS, not checked: [join $not_checked {, }]"
} else {
  puts "FLOORPLAN CHECK PASS"
}

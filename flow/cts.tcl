source [file join [file dirname [info script]] common.tcl]

read_stage_input
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# CLOCK TREES
# The main tree is built from the sinks' places alone. Built with the data
# paths in view, it padded the branches to the ungated flops and the gates
# with 313 buffers on the layout with spare cells, against 180 in release
# 1.1, and those clock in every cycle: 0.29 mW more on the workload. Its leaf
# clusters are bounded, since without the port registers the builder chose
# leaves of about 11 sinks and 1,077 buffers, against 824 with the bound.
set macro_clock_pins [detach_macro_clock_pins]
puts "CTS [llength $macro_clock_pins] macro clock pins taken off clk"

# PORT REGISTERS
# Flops whose D or Q reaches an issue, writeback, redirect or refill port,
# and the gates that clock only such flops, come off clk before the main
# tree is built and get a tree of their own.
set edge_inputs [get_ports -filter "direction == input" {iss* wb* redir* l2_*}]
set edge_outputs [get_ports -filter "direction == output" {iss* wb* redir* l2_*}]
set port_flops [dict create]
foreach pin [get_fanout -from $edge_inputs -endpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to $edge_outputs -startpoints_only -flat] {
  dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
}

set clk_net [[$block findBTerm clk] getNet]
set port_pins {}
set port_gates [dict create]
foreach name [lsort [dict keys $port_flops]] {
  set inst [$block findInst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq $clk_net} {
    lappend port_pins $clock_pin
    $clock_pin disconnect
  } else {
    dict set port_gates [[$net getFirstOutput] getInst] 1
  }
}
foreach gate [dict keys $port_gates] {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && ![dict exists $port_flops [string map {\\ ""} [[$load getInst] getName]]]} {
      error "cts: [$gate getName] also clocks [[$load getInst] getName], which is no port register"
    }
  }
  lappend port_pins [$gate findITerm CLK]
  [$gate findITerm CLK] disconnect
}
puts "CTS [llength $port_pins] port registers and gates taken off clk ([dict size $port_gates] gates)"

build_clock_trees -no_timing -sink_clustering_size 20 -sink_clustering_max_diameter 50

# GATES ALONE ON A LEAF
# The builder takes a clock gate for a flop, so a gate that is the only load
# of its leaf buffer and clocks its flops with no buffer between adds its
# own delay to the leaf's. In the 1.0 GHz grade's first whole run the two
# CTRL flops sat 26 ps after all registers' mean at SS that way, the
# block's worst port register. With FLOW_GATE_LEAF_BYPASS such a gate takes
# its leaf buffer's input and the buffer is removed.
if {[info exists ::env(FLOW_GATE_LEAF_BYPASS)] && $::env(FLOW_GATE_LEAF_BYPASS) eq "1"} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set leaf_net [$clock_pin getNet]
    if {$leaf_net eq "NULL" || [llength [$leaf_net getITerms]] != 2} {
      continue
    }
    set leaf [[$leaf_net getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
      continue
    }
    set direct 1
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set direct 0
      }
    }
    if {!$direct} {
      continue
    }
    set leaf_name [$leaf getName]
    set feed_net [[$leaf findITerm A] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    $clock_pin connect $feed_net
    puts "CTS [$gate getName] fed from [$feed_net getName] in place of its leaf $leaf_name"
  }
}

# SMALL GATED BRANCHES
# The builder gives every tree the root buffer that build_clock_trees names,
# BUFx12f, also the branch of a clock gate that clocks a single leaf's worth
# of flops, where the root drives flops and no buffer (41 of the 150 gated
# branches at 900 MHz). A BUFx4 there reaches the flops at about the same
# time, since it loads the gate less and drives the flops more slowly (the
# allocation marks' branch: 295.7 against 298.1 ps at slow, tree stage), and
# the clock network took 0.03 mW less on the workload. With
# FLOW_SMALL_BRANCH_ROOT naming a cell, such roots take it.
if {[info exists ::env(FLOW_SMALL_BRANCH_ROOT)] && $::env(FLOW_SMALL_BRANCH_ROOT) ne ""} {
  set small_root_master [[ord::get_db] findMaster $::env(FLOW_SMALL_BRANCH_ROOT)]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL" || [llength [$gate_net getITerms]] != 2} {
      continue
    }
    set root ""
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
      }
    }
    if {$root eq "" || ![string match clkbuf_0_* [$root getName]]} {
      continue
    }
    set flops_only 1
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set flops_only 0
      }
    }
    if {$flops_only} {
      $root swapMaster $small_root_master
      incr resized
    }
  }
  puts "CTS $resized roots of gated branches that drive flops alone now $::env(FLOW_SMALL_BRANCH_ROOT)"
}

# Each macro gets a buffer of its own by its clock pins, fed from the input
# of the nearest leaf buffer of the ungated clk tree, so that it reaches the
# macro at about the flops' arrival. A clock pin loads 25 fF, too much to
# hang straight on a leaf net, and a buffer at the leaf left over 100 ps of
# slew at the far macro pins.
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ungated_leaves {net} {
  set leaves {}
  set next [list $net]
  while {[llength $next] > 0} {
    set nets $next
    set next {}
    foreach net $nets {
      set driver ""
      set feeds_flops 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^BUF} $master_name]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master_name]} {
          set feeds_flops 1
        }
      }
      if {$feeds_flops && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        lappend leaves [list $driver {*}[centre_of [$driver getBBox]]]
      }
    }
  }
  return $leaves
}

set leaves [ungated_leaves [[$block findBTerm clk] getNet]]
if {[llength $leaves] == 0} {
  error "cts: the clk tree has no leaf buffer that drives flops"
}
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# A macro far from every ungated leaf (the west arm's cache and BTB macros,
# 54 to 71 um) gets a feed buffer beside the leaf, so that the long wire to
# its own buffer loads that buffer and not the leaf's input net. Hung
# straight on that net, three such wires made the next leaf 25 ps late, the
# block's worst port register against the mean.
set feed_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set feed_reach 20.0
set dbu [$block getDbUnitsPerMicron]
foreach iterm $macro_clock_pins {
  lappend pins_of([[$iterm getInst] getName]) $iterm
}
foreach macro [lsort [array names pins_of]] {
  lassign [centre_of [[lindex $pins_of($macro) 0] getBBox]] x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$distance < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  set name [string map {. _ \\ "" [ _ ] _} $macro]_clock
  set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set feed_net [[$best findITerm A] getNet]
  if {$best_distance > $feed_reach * $dbu} {
    set feed [odb::dbInst_create $block $feed_master ${name}_feed_buffer]
    set feed_net_new [odb::dbNet_create $block ${name}_feed]
    $feed_net_new setSigType CLOCK
    [$feed findITerm A] connect $feed_net
    [$feed findITerm Y] connect $feed_net_new
    $feed setLocation {*}[$best getLocation]
    $feed setPlacementStatus PLACED
    set feed_net $feed_net_new
  }
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins_of($macro) {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s on its own buffer fed beside %s, %.1f um from the pins%s" $macro [$best getName] \
    [expr {$best_distance / double($dbu)}] [expr {$feed_net eq [[$best findITerm A] getNet] ? "" : ", through a feed buffer"}]]
}

# PORT TREE
# The port tree hangs on the main root's output, beside it, so that its
# paths to the rest share the root. The port gates' trees are built first,
# so that the builder balances through them when it builds the port tree.
# Its leaves take the main tree's bound too: the builder's own leaves of
# about 11 flops took 42 buffers (0.36 mW on the workload), against 35.
if {[llength [$clk_net getITerms]] != 1} {
  error "cts: clk drives [llength [$clk_net getITerms]] pins, not one root buffer"
}
set main_root [[lindex [$clk_net getITerms] 0] getInst]
set main_root_net [[$main_root findITerm Y] getNet]
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] port_root]
set port_net [odb::dbNet_create $block port_clock]
$port_net setSigType CLOCK
[$port_root findITerm A] connect $main_root_net
[$port_root findITerm Y] connect $port_net
foreach pin $port_pins {
  $pin connect $port_net
}
lassign [$main_root getLocation] x y
$port_root setLocation $x [expr {$y + [[$main_root getMaster] getHeight]}]
$port_root setPlacementStatus PLACED
set gate_nets {}
foreach gate [dict keys $port_gates] {
  lappend gate_nets [[[$gate findITerm GCLK] getNet] getName]
}
build_clock_trees -no_timing -clk_nets $gate_nets
build_clock_trees -no_timing -clk_nets port_clock -sink_clustering_size 24 -sink_clustering_max_diameter 50
puts "CTS port tree below [$main_root getName], beside it"
detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SHIFT BALANCE
# In shift the three clocks come from one tester clock. The ring and TAP
# trees are short, so their roots are delayed to the mean arrival of clk at
# the slow corner, and the paths between the domains need no hold buffers.
set clk_arrival [mean_clock_arrival clk slow]
foreach clock {ring_clk tck} {
  set port_net [[$block findBTerm $clock] getNet]
  set added 0
  while {$clk_arrival - [mean_clock_arrival $clock slow] > 15 && $added < 40} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$port_net getName] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "CTS %s delayed by %d buffers, mean arrival %.1f ps against %.1f ps of clk" \
    $clock $added [mean_clock_arrival $clock slow] $clk_arrival]
}
detailed_placement

# CLOCK TREE REPAIR
estimate_parasitics -placement
repair_clock_tree -max_skew 30
estimate_parasitics -placement

# LEAF BALANCE
# The builder hangs each clock gate high enough to balance a deep branch, so
# the small gated branches (a gate, its root buffer and 3 to 12 flops) reach
# their flops early, and a few plain leaves come late. Registers of every
# kind sit on port paths (rst_n's among them), so the port skew goal of
# 25 ps holds these too. With FLOW_LEAF_BALANCE set to a
# bound in ps, a gated branch whose flops' mean comes earlier than the bound
# before all registers' mean gets a BUFx2 in front of its gate, one at a
# time up to three, and a plain leaf later than the bound is sized up.
proc sinks_of_net {net} {
  set names {}
  set next [list $net]
  while {[llength $next] > 0} {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master_name]} {
        lappend names [string map {\\ ""} [$inst getName]]
      }
    }
  }
  return $names
}

proc leaf_offsets {groups} {
  set pins [dict get [::clock_arrival::sinks clk] slow]
  set mean [::clock_arrival::mean $pins]
  set arrival {}
  dict for {pin latency} $pins {
    dict set arrival [get_full_name [$pin instance]] $latency
  }
  set offsets {}
  dict for {name members} $groups {
    set sum 0.0
    set count 0
    foreach member $members {
      if {[dict exists $arrival $member]} {
        set sum [expr {$sum + [dict get $arrival $member]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set offsets $name [expr {$sum / $count - $mean}]
    }
  }
  return $offsets
}

if {[info exists ::env(FLOW_LEAF_BALANCE)] && $::env(FLOW_LEAF_BALANCE) ne ""} {
  set bound $::env(FLOW_LEAF_BALANCE)
  set gates [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name] && ![dict exists $port_gates $inst]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        dict set gates [$inst getName] [sinks_of_net $net]
      }
    } elseif {[string match clkbuf_leaf_*_clk [$inst getName]]} {
      dict set leaves [$inst getName] [sinks_of_net [[$inst findITerm Y] getNet]]
    }
  }
  set sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  for {set step 1} {$step <= 3} {incr step} {
    set changed 0
    set offsets [leaf_offsets [dict merge $gates $leaves]]
    dict for {name offset} $offsets {
      if {[dict exists $gates $name] && $offset < -$bound} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]/CLK] \
          -buffer_name gate_delay -net_name gate_delay
        puts [format "CTS leaf balance %d: %s %.1f ps before the mean, a BUFx2 in front" $step $name [expr {-$offset}]]
        incr changed
      } elseif {[dict exists $leaves $name] && $offset > $bound} {
        set inst [$block findInst $name]
        set at [lsearch $sizes [[$inst getMaster] getName]]
        if {$at >= 0 && $at < [llength $sizes] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$at + 1}]]]
          puts [format "CTS leaf balance %d: %s %.1f ps after the mean, now %s" $step $name $offset [lindex $sizes [expr {$at + 1}]]]
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set offsets [dict values [leaf_offsets [dict merge $gates $leaves]]]
  puts [format "CTS leaf balance: gated branches and plain leaves from %+.1f to %+.1f ps about the mean at slow" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  detailed_placement
  estimate_parasitics -placement
}

# PORT TREE BALANCE
# The port registers' mean arrival must meet all registers' mean, which the
# port budgets count from. The port tree's wires are longer than the main
# tree's, so it runs later at the fast corner, where the input paths' hold
# is checked, and the fast offset weighs twice the slow one. The root is
# padded with BUFx4 cells while the tree is early, and its size then sets
# the last few picoseconds.
proc port_offsets {} {
  global port_flops
  set offsets {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set all 0.0
    set all_count 0
    set port 0.0
    set port_count 0
    dict for {pin latency} $pins {
      set all [expr {$all + $latency}]
      incr all_count
      if {[dict exists $port_flops [get_full_name [$pin instance]]]} {
        set port [expr {$port + $latency}]
        incr port_count
      }
    }
    dict set offsets $corner [expr {$port / $port_count - $all / $all_count}]
  }
  return $offsets
}
proc offset_cost {offsets} {
  return [expr {2.0 * abs([dict get $offsets fast]) + abs([dict get $offsets slow])}]
}

proc balance_port_tree {} {
  global port_root
  set added 0
  while {[dict get [port_offsets] fast] < -8.0 && $added < 10} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins port_root/A] \
      -buffer_name port_delay -net_name port_delay
    estimate_parasitics -placement
    incr added
  }
  set best_size ""
  set best_cost 1e30
  foreach size {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
    $port_root swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set cost [offset_cost [port_offsets]]
    if {$cost < $best_cost} {
      set best_size $size
      set best_cost $cost
    }
  }
  $port_root swapMaster [[ord::get_db] findMaster $best_size]
  estimate_parasitics -placement
  set offsets [port_offsets]
  puts [format "CTS port tree: %d delay buffers, root %s, port registers %+.1f ps at slow and %+.1f ps at fast from the mean" \
    $added $best_size [dict get $offsets slow] [dict get $offsets fast]]
  return [list $added $offsets]
}
lassign [balance_port_tree] added offsets

# Padding and sizing only delay the port tree. Where it is still late with
# no delay buffer and its best root, because the builder made the main tree
# shorter than the port tree, the port root takes the clock port's net
# beside the main root, one buffer earlier, and is balanced again. A grade's
# trial layout ran 26 ps late here and put a refill register 27.6 ps from
# the mean at sign-off, against the 25 ps goal.
set port_late_limit 10.0
if {$added == 0 && [dict get $offsets slow] > $port_late_limit} {
  set root_input [$port_root findITerm A]
  $root_input disconnect
  $root_input connect $clk_net
  estimate_parasitics -placement
  puts [format "CTS port tree %.1f ps late at slow: its root now hangs on the clock port's net" [dict get $offsets slow]]
  lassign [balance_port_tree] added offsets
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup aims at 70 ps, past the 55 ps goal at sign-off, since later stages
# only lose what repair has not won here. Trial layouts with aims of 60 and
# 70 ps came within 4 ps of each other, and only the latter met the power
# goal. Hold aims at 10 ps: the flow's hold stood within 2.5 ps of
# sign-off's in release 1.3, and every picosecond of
# margin puts delay cells on the short input paths, which cost about three
# times as much setup at the slow corner.
repair_design
repair_timing -setup -setup_margin 70
repair_hold 10
detailed_placement
connect_supplies
check_placement

# REPORTS
estimate_parasitics -placement
set report [file join $flow_dir 7_cts_timing.rpt]
write_timing_summary $report
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report

write_stage_output

source [file join [file dirname [info script]] common.tcl]

read_stage_input
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# CLOCK TREES
# The tree is built from the sinks' places alone. Built with the data paths
# in view, it padded the branches to the ungated flops and the gates with
# 313 buffers on the layout with spare cells, against 180 in release 1.1,
# and those clock in every cycle: 0.29 mW more on the workload. Setup had
# over 100 ps to spare there, so the tree need not serve it.
set macro_clock_pins [detach_macro_clock_pins]
puts "CTS [llength $macro_clock_pins] macro clock pins taken off clk"
build_clock_trees -no_timing

# A clock of ten registers or fewer may be left without a tree, which
# sign-off counts as none, so a port that still drives registers directly
# gets a buffer.
foreach clock_port {clk ring_clk tck} {
  set net [[$block findBTerm $clock_port] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -net $clock_port \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    puts "CTS $clock_port had no tree, a root buffer was inserted"
  }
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
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins_of($macro) {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s on its own buffer fed beside %s, %.1f um from the pins" $macro [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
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

# TIMING REPAIR
estimate_parasitics -placement
repair_clock_tree -max_skew 30
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
repair_hold 15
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

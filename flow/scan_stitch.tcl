set corners slow
source [file join [file dirname [info script]] common.tcl]

read_stage_input
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set domain_order {clk ring_clk tck}

# CLOCK DOMAINS
# The clock pin is traced through buffers and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

foreach domain $domain_order {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain ni $domain_order} {
    error "scan stitch: [$inst getName] is clocked from '$domain', no known clock port"
  }
  lappend flops($domain) [list $inst {*}[centre $inst]]
}
set flop_count 0
foreach domain $domain_order {
  incr flop_count [llength $flops($domain)]
  puts "SCAN DOMAIN $domain [llength $flops($domain)] flops"
}

proc is_first_stage {inst} {
  return [string match *meta* [$inst getName]]
}

# CHAIN LENGTHS
set base_length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) [expr {$base_length + ($chain < $longer ? 1 : 0)}]
}

# SMALL DOMAINS
# The ring and TAP flops sit by their pins on the south edge. They go to the
# tail of the chain whose column takes in their mean x, ring first and TAP
# last, each behind one lockup latch.
set tail {}
foreach domain {ring_clk tck} {
  lappend tail {*}$flops($domain)
}
set tail_x 0.0
foreach flop $tail {
  set tail_x [expr {$tail_x + [lindex $flop 1]}]
}
set tail_x [expr {$tail_x / max(1, [llength $tail])}]

# COLUMNS
# The core flops are cut by x into one column a chain. Each chain runs up
# the west half of its column and down the east half, so that both ends lie
# by the south edge where the scan ports are.
proc cut_columns {sorted tail_chain tail_length} {
  global chain_count length
  set columns {}
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size $length($chain)
    if {$chain == $tail_chain} {
      set size [expr {$size - $tail_length}]
    }
    lappend columns [lrange $sorted $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $columns
}

set core_sorted [lsort -real -index 1 $flops(clk)]
set tail_chain 0
for {set pass 0} {$pass < 2} {incr pass} {
  set columns [cut_columns $core_sorted $tail_chain [llength $tail]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set column_right [lindex [lindex $columns $chain] end 1]
    if {$tail_x <= $column_right || $chain == $chain_count - 1} {
      set tail_chain $chain
      break
    }
  }
}
set columns [cut_columns $core_sorted $tail_chain [llength $tail]]

# Greedy nearest-neighbour order for the small domains, from a start point.
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign [lrange $flop 1 2] x y
  }
  return $order
}

# CLOCK LEAVES
# Neighbours in a chain on different leaf buffers see the skew between them
# on a path with no logic, and most of those need hold buffers. A trial of
# the clock tree, taken back at once, tells which flops will share a leaf.
begin_trial
detach_macro_clock_pins
build_clock_trees
foreach domain $domain_order {
  foreach flop $flops($domain) {
    set inst [lindex $flop 0]
    set leaf_of([$inst getName]) [[[$inst findITerm CLK] getNet] getName]
  }
}
end_trial -undo

# ORDER
# Along its column a chain visits the flops of one leaf after another, each
# leaf at the mean place of its flops on the way up and down.
proc leaf_order {flops top} {
  global leaf_of
  set half [expr {[llength $flops] / 2}]
  set by_x [lsort -real -index 1 $flops]
  set groups {}
  set index 0
  foreach flop $by_x {
    set y [lindex $flop 2]
    set along [expr {$index < $half ? $y : 2 * $top - $y}]
    dict lappend groups $leaf_of([[lindex $flop 0] getName]) [list {*}$flop $along]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 3]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] [lsort -real -index 3 $members]]
  }
  set order {}
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend order [lrange $member 0 2]
    }
  }
  return $order
}

set top [expr {[[$block getCoreArea] yMax] / $dbu}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segments [list clk [leaf_order [lindex $columns $chain] $top]]
  if {$chain == $tail_chain} {
    lassign [lrange [lindex $segments 1 end] 1 2] x y
    foreach domain {ring_clk tck} {
      set ordered [nearest_order $flops($domain) $x $y]
      lappend segments $domain $ordered
      lassign [lrange [lindex $ordered end] 1 2] x y
    }
  }
  set order($chain) $segments
}

# No chain may end on a synchroniser's first stage, since its output would
# then reach a port. Such a flop trades places with the one before it.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last_segment [expr {[llength $order($chain)] - 1}]
  set segment [lindex $order($chain) $last_segment]
  for {set index [expr {[llength $segment] - 1}]} {$index > 0} {incr index -1} {
    if {![is_first_stage [lindex $segment $index 0]]} {
      break
    }
  }
  if {$index != [llength $segment] - 1} {
    set moved [lindex $segment end]
    set segment [lreplace $segment end end [lindex $segment $index]]
    set segment [lreplace $segment $index $index $moved]
    lset order($chain) $last_segment $segment
  }
}

# STITCH
proc um_to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
}

set description {}
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: no scan_in or scan_out port for chain $chain"
  }

  set net [$in_port getNet]

  set position 0
  set previous_domain ""
  set previous_flop ""
  set lockups {}
  foreach {domain segment} $order($chain) {
    if {$previous_domain ne ""} {
      # The latch is open while the clock of the domain behind it is low,
      # so it holds that domain's last bit over the next domain's edge.
      set latch_name "scan_lockup_${chain}_$previous_domain"
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $net
      lassign [centre $previous_flop] x y
      place_near $latch $x $y
      lappend description [list $chain $position lockup $latch_name $previous_domain]
      lappend lockups [list $latch_name $previous_domain]
      incr lockup_count
      incr position
    }
    foreach flop $segment {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      lappend description [list $chain $position flop [$inst getName] $domain]
      set net [output_net $inst QN]
      set previous_flop $inst
      incr position
    }
    set previous_domain $domain
  }

  # The RTL ties scan_out low through a buffer, which now takes the last QN.
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    if {$driver ne ""} {
      error "scan stitch: scan_out\[$chain\] is driven by [$driver getName], not a buffer"
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set out_box [lindex [[lindex [$out_port getBPins] 0] getBoxes] 0]
    place_near $buffer [expr {([$out_box xMin] + [$out_box xMax]) / 2.0 / $dbu}] 3.0
  }
  set chain_lockups($chain) $lockups
}

# Remaining ties of scan_out that feed nothing now go too.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set tie_net [$iterm getNet]
      if {$tie_net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $tie_net
      }
    }
    odb::dbInst_destroy $inst
  }
}

connect_supplies

# PORT BUFFERS
# Every input that switches meets a buffer first, scan_in included. Inputs
# held by case analysis are left out, and scan_en already has its tree.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# LEGALIZE AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# SCAN DESCRIPTION
# SDFH has only QN, so each flop inverts. The bit that is shifted in reaches
# the flop at position p (counted in flops from 0) inverted p times, and
# scan_out inverted once per flop of the chain.
set tsv [open [file join $flow_dir scan_chains.tsv] w]
puts $tsv "# Written by flow/scan_stitch.tcl: every element of every chain from scan_in to scan_out."
puts $tsv "chain\tposition\tkind\tinstance\tclock\tinverted"
set json [open [file join $flow_dir scan_chains.json] w]
puts $json "{"
puts $json "  \"generator\": \"flow/scan_stitch.tcl\","
puts $json "  \"shift_enable\": \"scan_en\","
puts $json "  \"shift_enable_active\": 1,"
puts $json "  \"test_mode\": 1,"
puts $json "  \"chains\": \["
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops_seen 0
  foreach element [lsearch -all -inline -index 0 -integer $description $chain] {
    lassign $element - position kind name domain
    if {$kind eq "flop"} {
      set inverted [expr {$flops_seen % 2}]
      incr flops_seen
    } else {
      set inverted [expr {$flops_seen % 2}]
    }
    puts $tsv "$chain\t$position\t$kind\t[string map {\\ ""} $name]\t$domain\t$inverted"
  }
  lappend lengths $flops_seen
  set lockup_items [lmap lockup $chain_lockups($chain) {
    format {{"instance": "%s", "clock": "%s"}} {*}$lockup
  }]
  set domains [lmap {domain segment} $order($chain) {
    format {{"clock": "%s", "flops": %d}} $domain [llength $segment]
  }]
  set separator [expr {$chain < $chain_count - 1 ? "," : ""}]
  puts $json [format {    {"chain": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "flops": %d, "inverted": %s, "domains": [%s], "lockups": [%s]}%s} \
    $chain $chain $chain $flops_seen [expr {$flops_seen % 2 ? "true" : "false"}] \
    [join $domains ", "] [join $lockup_items ", "] $separator]
}
puts $json "  \]"
puts $json "}"
close $json
close $tsv

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "SCAN %d chains of %d to %d flops (spread %.2f%%), %d lockup latches, ring and TAP on chain %d" \
  $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $lockup_count $tail_chain]

write_stage_output -verilog

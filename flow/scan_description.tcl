set corners slow
source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set chain_count 16

# CELL FUNCTIONS
# Buffers, inverters and clock gates are told apart by their Liberty functions.
proc cell_role {master} {
  global cell_roles
  set name [$master getName]
  if {![info exists cell_roles($name)]} {
    set role other
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell ne ""} {
      foreach property {is_buffer is_inverter is_clock_gate is_sequential} {
        if {[get_property $lib_cell $property]} {
          set role [string range $property 3 end]
          break
        }
      }
    }
    set cell_roles($name) $role
  }
  return $cell_roles($name)
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc netlist_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# CLOCK PORTS
# A clock pin is followed back through the tree's buffers and the clock gates to
# its port. An odd number of inverters on the way would clock the cell on the
# falling edge, which the description has no field for, so that stops the script.
proc clock_source {inst} {
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[$candidate isInputSignal] && [[$candidate getMTerm] getSigType] eq "CLOCK"} {
      set iterm $candidate
    }
  }
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    error "scan description: [netlist_name $inst] has no connected clock pin"
  }
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      if {$inversions % 2} {
        error "scan description: [netlist_name $inst] is clocked through $inversions inverters"
      }
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set role [cell_role [$driver getMaster]]
    set next ""
    foreach candidate [$driver getITerms] {
      if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} {
        continue
      }
      if {$role in {buffer inverter} || ($role eq "clock_gate" && [[$candidate getMTerm] getSigType] eq "CLOCK")} {
        set next [$candidate getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    if {$role eq "inverter"} {
      incr inversions
    }
    set net $next
  }
  error "scan description: the clock of [netlist_name $inst] reaches no port"
}

# CHAIN SUCCESSORS
# From a net, every scan input, lockup latch input or scan-out port that it
# reaches through buffers and inverters, with the inverters counted.
proc chain_successors {net inversions depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set role [cell_role [$inst getMaster]]
    if {$role eq "sequential" && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {$role eq "sequential" && $pin eq "D" && [$inst findITerm SI] eq "NULL" && ![[$inst getMaster] isBlock]} {
      lappend found [list lockup $inst $inversions]
    } elseif {$role in {buffer inverter} && $depth < 32} {
      set step [expr {$role eq "inverter" ? 1 : 0}]
      foreach out [output_nets $inst] {
        lappend found {*}[chain_successors $out [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# SDFH has QN only and the lockup latch a true Q, so each cell adds its own
# output polarity to the inverters behind it.
proc cell_output {inst kind} {
  set pin [expr {$kind eq "flop" ? "QN" : "Q"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "scan description: [netlist_name $inst] has no connected $pin"
  }
  return [list [$iterm getNet] [expr {$kind eq "flop" ? 1 : 0}]]
}

# TRACE
# Unused spare flops stand outside the chains, their scan input on their cluster's
# tie-low net. A spare flop that a metal-only change wired into a chain is traced.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[cell_role [$inst getMaster]] eq "sequential" && [$inst findITerm SI] ne "NULL"} {
    set scan_net [[$inst findITerm SI] getNet]
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] && $scan_net ne "NULL"
        && [$scan_net getName] eq "spare_${cluster}_low"} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
puts "SCAN DESCRIPTION $scan_flops scan flops to trace, $spare_flops unused spare flops left out"

set traced 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    error "scan description: no scan_in or scan_out port for chain $chain"
  }

  set net [$in_port getNet]
  set own_inversions 0
  set input_inversions ""
  set cells {}
  set lockups {}
  set domains {}
  set flops 0
  set inversions_total 0
  set end ""
  while {$end eq ""} {
    set next [chain_successors $net 0 0]
    if {[llength $next] != 1} {
      set places [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [netlist_name [lindex $item 1]]}}]
      error "scan description: chain $chain reaches [llength $next] scan inputs after $flops flops: [lrange $places 0 4]"
    }
    lassign [lindex $next 0] kind object inversions
    set inverts [expr {($own_inversions + $inversions) % 2}]
    if {[llength $cells] == 0} {
      set input_inversions $inverts
    } else {
      lset cells end 3 $inverts
    }
    set inversions_total [expr {($inversions_total + $inverts) % 2}]
    if {$kind eq "port"} {
      set end $object
      break
    }

    set clock [clock_source $object]
    if {$kind eq "flop"} {
      incr flops
      incr traced
      if {[llength $domains] == 0 || [lindex $domains end 0] ne $clock} {
        lappend domains [list $clock 0]
      }
      lset domains end 1 [expr {[lindex $domains end 1] + 1}]
      if {$flops > $scan_flops} {
        error "scan description: chain $chain loops"
      }
    } else {
      lappend lockups [list [netlist_name $object] $clock [llength $cells] $flops]
    }
    lappend cells [list [netlist_name $object] $kind $clock 0]
    lassign [cell_output $object $kind] net own_inversions
  }
  if {$end ne $out_name} {
    error "scan description: chain $chain ends at $end, not $out_name"
  }
  lappend chains [dict create chain $chain length $flops inverted $inversions_total \
    input_inverts $input_inversions cells $cells lockups $lockups domains $domains]
  puts [format "SCAN DESCRIPTION chain %2d: %4d flops, %d lockup latches, %s" $chain $flops [llength $lockups] \
    [expr {$inversions_total ? "inverted" : "not inverted"}]]
}
if {$traced != $scan_flops} {
  error "scan description: the chains hold $traced of $scan_flops scan flops"
}

# SHIFT AND CAPTURE SETTINGS
# All clocks of the shift constraints come from one tester clock, so they must
# share one period.
read_sdc $::env(SCAN_SHIFT_SDC)
set time_unit [sta::unit_scale time]
set shift_ports {}
set shift_periods {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend shift_ports [get_full_name $source]
  }
  lappend shift_periods [format %g [expr {[get_property $clock period] * $time_unit * 1e9}]]
}
set shift_periods [lsort -unique -real $shift_periods]
if {[llength $shift_periods] != 1} {
  error "scan description: the shift clocks have the periods $shift_periods ns, not one"
}

proc case_values {} {
  set values {}
  foreach port {scan_en test_mode} {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value ni {0 1}} {
      error "scan description: $port is '$value' in the constraints, not held at 0 or 1"
    }
    lappend values $port $value
  }
  return $values
}
set shift_values [case_values]
read_sdc $::env(SCAN_CAPTURE_SDC)
set capture_values [case_values]

# DESCRIPTION
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_bool {value} {
  return [expr {$value ? "true" : "false"}]
}

set description [file join $::env(VIEW_DIR) ${design_top}_scan.json]
set stream [open $description.new w]
puts $stream "\{"
puts $stream "  \"design\": [json_string $design_top],"
puts $stream "  \"database\": [json_string [file tail $::env(FLOW_IN)]],"
puts $stream "  \"generator\": \"flow/scan_description.tcl\","
puts $stream "  \"shift\": \{\"scan_en\": [dict get $shift_values scan_en], \"test_mode\": [dict get $shift_values test_mode],\
  \"clock_ports\": \[[join [lmap port $shift_ports {json_string $port}] {, }]\], \"period_ns\": [lindex $shift_periods 0]\},"
puts $stream "  \"capture\": \{\"scan_en\": [dict get $capture_values scan_en], \"test_mode\": [dict get $capture_values test_mode]\},"
puts $stream "  \"chains\": \["
foreach entry $chains {
  dict with entry {
    puts $stream "    \{\"chain\": $chain, \"scan_in\": [json_string "scan_in\[$chain\]"],\
      \"scan_out\": [json_string "scan_out\[$chain\]"], \"length\": $length,\
      \"inverted\": [json_bool $inverted], \"input_inverts\": [json_bool $input_inverts],"
    puts $stream "     \"domains\": \[[join [lmap domain $domains {
      format {{"clock": %s, "flops": %d}} [json_string [lindex $domain 0]] [lindex $domain 1]
    }] {, }]\],"
    puts $stream "     \"lockups\": \[[join [lmap lockup $lockups {
      lassign $lockup name clock position flops_before
      format {{"instance": %s, "clock": %s, "position": %d, "flops_before": %d}} \
        [json_string $name] [json_string $clock] $position $flops_before
    }] {, }]\],"
    puts $stream "     \"cells\": \["
    set lines [lmap cell $cells {
      lassign $cell name kind clock inverts
      format {      {"instance": %s, "kind": "%s", "clock": %s, "inverts": %s}} \
        [json_string $name] $kind [json_string $clock] [json_bool $inverts]
    }]
    puts $stream [join $lines ",\n"]
    puts $stream "     \]"
  }
  puts $stream [expr {$chain < $chain_count - 1 ? "    \}," : "    \}"}]
}
puts $stream "  \]"
puts $stream "\}"
close $stream
file rename -force $description.new $description

set lengths [lmap entry $chains {dict get $entry length}]
set lockup_count 0
foreach entry $chains {
  incr lockup_count [llength [dict get $entry lockups]]
}
puts [format "SCAN DESCRIPTION %d chains of %d to %d flops, %d lockup latches, shift at %s ns on %s, written to %s" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockup_count \
  [lindex $shift_periods 0] [join $shift_ports {, }] $description]

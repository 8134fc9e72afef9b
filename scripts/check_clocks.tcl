# Insertion delay and skew of each clock at one corner, over all registers and over the port registers.
set repo [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

foreach name {CHECK_DB CHECK_CORNER CHECK_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database $::env(CHECK_DB)
set check_corner $::env(CHECK_CORNER)
if {$check_corner ni {slow fast}} {
  fail "no corner named '$check_corner'"
}
set corners [list $check_corner]
if {![file exists $database]} {
  fail "$database does not exist"
}
source [file join $repo flow common.tcl]
set corner $check_corner

read_db $database
set ::clock_tree_built 1
read_sdc [file join $repo constraints func.sdc]
estimate_parasitics -placement

# PORT REGISTERS
# Registers that take a functional input through logic alone, or drive a
# functional output. Resets, scan and test pins are left out, since they
# reach nearly every register.
set left_out {clk ring_clk tck rst_n ring_rst_n trst_n scan_en test_mode scan_in* scan_out*}
proc functional {ports} {
  global left_out
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $left_out {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $port
    }
  }
  return $kept
}

set port_register_names {}
proc add_registers {pins} {
  global port_register_names
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set port_register_names [get_full_name $cell] 1
    }
  }
}
add_registers [get_fanout -from [functional [all_inputs]] -endpoints_only -flat]
add_registers [get_fanin -to [functional [all_outputs]] -startpoints_only -flat]
puts "CLOCKS [dict size $port_register_names] port registers"


# ARRIVALS
# Late rising clock arrival at every register clock pin, with the derate of
# the constraints.
proc stats {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $mean $high]
}

set report [file join $::env(CHECK_DIR) clocks_$corner.txt]
set stream [open $report w]
puts $stream [format "%-9s %-6s %-15s %6s %9s %9s %9s %9s %12s" clock corner registers count min_ps mean_ps max_ps skew_ps from_mean_ps]
set failures 0
foreach clock {clk ring_clk tck} {
  set all {}
  set ports {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      fail "no arrival at [get_full_name $pin] of $clock"
    }
    lappend all $late
    if {[dict exists $port_register_names [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ports $late
    }
  }
  if {[llength $all] == 0} {
    fail "$clock reaches no register"
  }
  foreach {group sinks} [list all $all port $ports] {
    if {[llength $sinks] == 0} {
      puts "CLOCKS $clock $corner: no port register"
      continue
    }
    lassign [stats $sinks] count low mean high
    set skew [expr {$high - $low}]
    set from_mean [expr {max($high - $mean, $mean - $low)}]
    puts $stream [format "%-9s %-6s %-15s %6d %9.1f %9.1f %9.1f %9.1f %12.1f" $clock $corner $group $count $low $mean $high $skew $from_mean]
    puts [format "CLOCKS %s %s %s registers: %d, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, %.1f ps from the mean" \
      $clock $corner $group $count $low $high $mean $skew $from_mean]
    if {$group eq "all" && $high <= 0.0} {
      puts "CLOCKS FAIL: $clock has no insertion delay at $corner, so no clock tree is built"
      incr failures
    }
  }
}
close $stream
puts "CLOCKS read $database at the $corner corner, wires estimated from placement; table in $report"
if {$failures > 0} {
  exit 1
}
puts "CLOCKS PASS: every clock has a tree at the $corner corner"

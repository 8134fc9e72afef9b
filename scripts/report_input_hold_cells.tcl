# Hold delay cells on the writeback, redirect and refill input paths, each with the worst setup slack through it.
set repo [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "INPUT HOLD CELLS FAIL: $message"
  exit 1
}

foreach name {HOLD_CELLS_DB HOLD_CELLS_SPEF HOLD_CELLS_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(HOLD_CELLS_DB) $::env(HOLD_CELLS_SPEF)] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# DESIGN
set corners slow
set ::env(FLOW_DIR) $::env(HOLD_CELLS_DIR)
source [file join $repo flow common.tcl]
read_db $::env(HOLD_CELLS_DB)
read_spef $::env(HOLD_CELLS_SPEF)
set ::clock_tree_built 1
read_sdc [file join $repo constraints func.sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# CELLS
# The cone of each input runs through logic up to the first register or
# memory. A hold cell is a delay cell (HB*) or a buffer that hold repair
# named hold*.
set report [file join $::env(HOLD_CELLS_DIR) input_hold_cells.tsv]
set stream [open $report w]
puts $stream [join {port_group cell master setup_slack_ps delay_ps} \t]
set total 0
foreach {group pattern} {writeback {wb0_* wb1_*} redirect redir_* refill l2_*} {
  set ports [get_ports -filter "direction == input" $pattern]
  if {[llength $ports] == 0} {
    fail "no input port matches $pattern"
  }
  set found 0
  set worst ""
  set cells [dict create]
  foreach instance [get_cells -of_objects [get_fanout -from $ports -flat]] {
    dict set cells [get_full_name $instance] $instance
  }
  foreach cell [lsort [dict keys $cells]] {
    set instance [dict get $cells $cell]
    set master [get_property $instance ref_name]
    if {![string match HB* $master] && ![string match hold* $cell]} {
      continue
    }
    set output [get_pins -of_objects $instance -filter "direction == output"]
    set slack [get_property $output slack_max]
    if {![string is double -strict $slack]} {
      fail "no setup slack at $cell"
    }
    set input [get_pins -of_objects $instance -filter "direction == input"]
    set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    puts $stream [join [list $group $cell $master [format %.1f $slack] [format %.1f $delay]] \t]
    incr found
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  incr total $found
  if {$found > 0} {
    puts [format "INPUT HOLD CELLS %s: %d cells, worst setup slack through one %.1f ps" $group $found $worst]
  } else {
    puts "INPUT HOLD CELLS $group: none"
  }
}
close $stream
puts "INPUT HOLD CELLS DONE: $total cells listed in $report"

# Hold delay cells on the writeback, redirect and refill input paths, each with the worst setup slack through it.
set repo [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "INPUT HOLD CELLS FAIL: $message"
  exit 1
}

foreach name {HOLD_CELLS_DB HOLD_CELLS_SPEF HOLD_CELLS_DIR HOLD_CELLS_SETUP_PS HOLD_CELLS_NAMED HOLD_CELLS_DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(HOLD_CELLS_DB) $::env(HOLD_CELLS_SPEF) $::env(HOLD_CELLS_NAMED)] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
set setup_bar_ps $::env(HOLD_CELLS_SETUP_PS)
if {![string is double -strict $setup_bar_ps]} {
  fail "the setup bar '$setup_bar_ps' is no number of ps"
}

# NAMED CELLS
# Each row gives a design (its sign-off name), a cell and the hold need that
# keeps the cell under the bar. Rows of other designs are skipped.
set named [dict create]
set stream [open $::env(HOLD_CELLS_NAMED)]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 3 || [lindex $fields 2] eq ""} {
    fail "$::env(HOLD_CELLS_NAMED) line $line_number is not design, cell and need, one tab apart"
  }
  lassign $fields design cell need
  if {$design eq "design"} {
    continue
  }
  if {$design eq $::env(HOLD_CELLS_DESIGN)} {
    dict set named $cell $need
  }
}
close $stream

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
set rows {}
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
    lappend rows [list $group $cell $master $slack]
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

# A case may move the bar or name cells before they are judged.
if {[info exists ::env(HOLD_CELLS_CASE)] && $::env(HOLD_CELLS_CASE) ne ""} {
  puts "CASE $::env(HOLD_CELLS_CASE)"
  source $::env(HOLD_CELLS_CASE)
}

# JUDGEMENT
# A cell under the bar fails unless a row names it with its need, and a row
# that names no cell under the bar fails too.
set failures 0
set excused 0
set listed {}
foreach row [lsort -real -index 3 $rows] {
  lassign $row group cell master slack
  lappend listed $cell
  if {$slack >= $setup_bar_ps} {
    if {[dict exists $named $cell]} {
      puts [format "INPUT HOLD CELLS FAIL: %s (%s, %s) is named, but has %+.1f ps of setup, not under %+.1f ps; remove its row" \
        $cell $group $master $slack $setup_bar_ps]
      incr failures
    }
    continue
  }
  if {[dict exists $named $cell]} {
    puts [format "INPUT HOLD CELLS NAMED: %s (%s, %s) %+.1f ps of setup, need: %s" $cell $group $master $slack [dict get $named $cell]]
    incr excused
  } else {
    puts [format "INPUT HOLD CELLS FAIL: %s (%s, %s) %+.1f ps of setup through it, under %+.1f ps, and not named" \
      $cell $group $master $slack $setup_bar_ps]
    incr failures
  }
}
foreach cell [dict keys $named] {
  if {$cell ni $listed} {
    puts "INPUT HOLD CELLS FAIL: $cell is named, but is no hold cell on an input path of $::env(HOLD_CELLS_DB)"
    incr failures
  }
}
set summary [format "%d cells listed in %s, bar %+.1f ps of setup, %d named under it" $total $report $setup_bar_ps $excused]
if {$failures > 0} {
  puts "INPUT HOLD CELLS FAIL: $failures faults; $summary"
  exit 1
}
puts "INPUT HOLD CELLS PASS: $summary"

# Static IR drop of each rail under the MBIST load, fed at the bump sites.
set repo [file dirname [file dirname [file normalize [info script]]]]
set corners slow
source [file join $repo flow common.tcl]

proc fail {message} {
  puts "IR MBIST FAIL: $message"
  exit 1
}

foreach name {CHECK_DB CHECK_BUMPS CHECK_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database $::env(CHECK_DB)
set bumps $::env(CHECK_BUMPS)
set out_dir $::env(CHECK_DIR)
foreach file [list $database $bumps] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
file mkdir $out_dir

read_db $database

# The grid analysis needs M8 and M9 resistance, which the platform table
# lacks. Both take 0.01, the value that sign-off uses, over the extraction
# rules' lower values that the flow reads.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set ::clock_tree_built 1
read_sdc [file join $repo constraints mbist.sdc]
set block [ord::get_db_block]

# LOAD
# The spec gives each macro's power. Of the logic, only the march runs: the
# flops of the MBIST controller and of the memory wrappers switch at 0.5 per
# cycle, and the logic behind them takes its activity from theirs. Fetch,
# issue and the functional inputs are idle. Every clock runs, and gated
# branches take the activity of their enables.
set scale 1.25
set limit_pct 3.0
# The macro figures hold at the 900 MHz part's period. Another period of clk
# in the constraints scales them with its frequency, since MBIST runs at core
# speed.
set macro_period_ps 1111.0
set clock_period_ps [get_property [get_clocks clk] period]
if {![string is double -strict $clock_period_ps] || $clock_period_ps <= 0} {
  fail "the constraints give clk no period"
}
set macro_scale [expr {$macro_period_ps / $clock_period_ps}]
set march_patterns [list ${instance_prefix}u_mbist.* *.u_data.* *.u_tags.* *.u_targets.* *.u_register_file.u_rf_*]
set march_activity 0.5

set_power_activity -input -activity 0.0
set_power_activity -global -activity 0.0
set march_pins {}
foreach cell [get_cells *] {
  if {![regexp {^(SDF|DFF|DLL|DHL)} [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  foreach pattern $march_patterns {
    if {[string match $pattern $name]} {
      lappend march_pins {*}[get_pins -of_objects $cell -filter "direction == output"]
      break
    }
  }
}
if {[llength $march_pins] == 0} {
  fail "no flop of the MBIST controller or the memory wrappers found in $database"
}
set_power_activity -pins $march_pins -activity $march_activity -duty 0.5

# Each instance is given its own power times the scale, so that the grid
# carries exactly the scaled load.
set corner [sta::cmd_corner]
set logic_power 0.0
set macro_total 0.0
set macro_count 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[dict exists $macro_power $master]} {
    set power [expr {$macro_scale * [dict get $macro_power $master]}]
    set macro_total [expr {$macro_total + $power}]
    incr macro_count
  } else {
    set power [lindex [sta::instance_power $cell $corner] 3]
    set logic_power [expr {$logic_power + $power}]
  }
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}] -corner slow
}
set expected_count [tcl::mathop::+ {*}[dict values $macro_counts]]
if {$macro_count != $expected_count} {
  fail "$macro_count macros found in $database, not $expected_count"
}
puts [format "IR MBIST load at %.2f times: macros %.2f mW (%.4f times the spec's figures, clk at %.0f ps), logic %.2f mW (%d flops at activity %.1f), in all %.2f mW" \
  $scale [expr {1e3 * $scale * $macro_total}] $macro_scale $clock_period_ps [expr {1e3 * $scale * $logic_power}] \
  [llength $march_pins] $march_activity [expr {1e3 * $scale * ($macro_total + $logic_power)}]]

# SOURCES
source $bumps
set supply 0.63
set failures 0
foreach {net volts} [list $power_net $supply $ground_net 0.0] {
  if {![info exists bump_sites($net)] || [llength $bump_sites($net)] == 0} {
    fail "$bumps gives no bump site for $net"
  }
  set sources [file join $out_dir bumps_$net.vsrc]
  set stream [open $sources w]
  foreach site $bump_sites($net) {
    puts $stream [format "%.3f, %.3f, %.1f, %.3f" {*}$site $bump_pad_size $volts]
  }
  close $stream

  # DROP
  with_output_to_variable report {
    analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file [file join $out_dir ir_$net.csv]
  }
  set stream [open [file join $out_dir ir_$net.rpt] w]
  puts $stream $report
  close $stream
  if {![regexp {Supply voltage\s*:\s*(\S+) V} $report -> reported_supply] ||
      ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop] ||
      ![regexp {Total power\s*:\s*(\S+) W} $report -> total]} {
    fail "the grid analysis of $net printed no supply, worst drop or total power"
  }
  set expected [expr {$scale * ($macro_total + $logic_power)}]
  if {abs($total - $expected) > 0.01 * $expected} {
    fail [format "the grid analysis of %s took %.2f mW, not the %.2f mW set" $net [expr {1e3 * $total}] [expr {1e3 * $expected}]]
  }
  # Both rails are judged against the supply of the power rail, analysed first.
  if {$net eq $power_net} {
    set supply $reported_supply
  }
  set drop_pct [expr {100.0 * $drop / $supply}]
  set figures [format "%s worst drop %.2f mV, %.2f%% of %.2f V at the slow corner (limit %.1f%%), %.2f mW from %d bump sites" \
    $net [expr {1e3 * $drop}] $drop_pct $supply $limit_pct [expr {1e3 * $total}] [llength $bump_sites($net)]]
  if {$drop_pct > $limit_pct} {
    puts "IR MBIST FAIL: $figures"
    incr failures
  } else {
    puts "IR MBIST PASS: $figures"
  }
}
puts "IR MBIST read $database and $bumps"
exit [expr {$failures > 0}]

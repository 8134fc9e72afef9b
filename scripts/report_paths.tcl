# Worst path of each path group in one mode at one corner, on the final database with extracted parasitics.
set repo [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "PATHS FAIL: $message"
  exit 1
}

foreach name {PATHS_DB PATHS_SPEF PATHS_MODE PATHS_CORNER PATHS_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(PATHS_MODE)
set path_corner $::env(PATHS_CORNER)
if {$path_corner ni {slow fast}} {
  fail "no corner named '$path_corner'"
}
# PATHS_SPEF is a parasitics file, or placement or global_route for the
# flow's own estimate on a placed or clock-tree database.
set parasitics $::env(PATHS_SPEF)
set estimated [expr {$parasitics in {placement global_route}}]
foreach file [concat [list $::env(PATHS_DB) [file join $repo constraints $mode.sdc]] \
    [expr {$estimated ? {} : [list $parasitics]}]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# DESIGN
set corners [list $path_corner]
set ::env(FLOW_DIR) $::env(PATHS_DIR)
source [file join $repo flow common.tcl]
read_db $::env(PATHS_DB)
# A placed database has no clock tree, so its clocks stay ideal.
set ::clock_tree_built [expr {$parasitics ne "placement"}]
if {$estimated} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    global_route -congestion_report_file [file join $::env(PATHS_DIR) congestion_${mode}_${path_corner}.rpt]
    estimate_parasitics -global_routing
  }
  default {
    read_spef $parasitics
  }
}
read_sdc [file join $repo constraints $mode.sdc]
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation

# PATH GROUPS
source [file join $repo scripts path_groups.tcl]

if {$path_corner eq "slow"} {
  set check setup
  set delay_type max
} else {
  set check hold
  set delay_type min
}

# REPORT
# One summary line a group, then the full path. The dominant stages are the
# three largest increments of the data path.
set detail [file join $::env(PATHS_DIR) paths_${mode}_${path_corner}.rpt]
set stream [open $detail w]
foreach {group arguments} $groups {
  set ends [find_timing_paths -path_delay $delay_type -group_path_count 1 {*}$arguments]
  if {![llength $ends]} {
    puts "PATHS $mode $path_corner $check $group: no path"
    puts $stream "$group: no path\n"
    continue
  }
  set end [lindex $ends 0]
  foreach candidate $ends {
    if {[$candidate slack] < [$end slack]} {
      set end $candidate
    }
  }
  set slack [expr {[$end slack] * 1e12}]

  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  sta::redirect_string_begin
  report_checks -path_delay $delay_type -from $start_pin -to $end_pin -format full -fields {fanout cap slew} -digits 1
  set text [sta::redirect_string_end]
  puts $stream "$group\n$text"
  regexp {Startpoint: (\S+)} $text -> start_point
  regexp {Endpoint: (\S+)} $text -> end_point

  # Increments of the data path: with the launch clock's tree folded into
  # one line, every cell line before the arrival time is a data stage.
  set stages {}
  foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
      break
    }
    if {[regexp {^\s*[\d.-]+\s+[\d.-]+\s+[\d.-]+\s+([\d.-]+)\s+[\d.-]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> increment pin cell]} {
      lappend stages [list $increment $pin $cell]
    }
  }
  set dominant [lrange [lsort -real -decreasing -index 0 $stages] 0 2]
  puts [format "PATHS %s %s %s %s: slack %+.1f ps, from %s to %s, largest stages %s" $mode $path_corner $check \
    $group $slack $start_point $end_point [join [lmap stage $dominant {format "%s %s (%s ps)" [lindex $stage 2] [lindex $stage 1] [lindex $stage 0]}] ", "]]

  # Endpoints under a bound (PATHS_SETUP_BELOW_PS, PATHS_HOLD_BELOW_PS), with their worst slack each
  set bound_name [string map {setup PATHS_SETUP_BELOW_PS hold PATHS_HOLD_BELOW_PS} $check]
  if {[info exists ::env($bound_name)]} {
    set bound_ps $::env($bound_name)
    set bound [sta::time_sta_ui [expr {$bound_ps * 1e-12}]]
    set below [find_timing_paths -path_delay $delay_type -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $bound {*}$arguments]
    set total 0.0
    set lines {}
    foreach path $below {
      set total [expr {$total + [$path slack] * 1e12 - $bound_ps}]
      lappend lines [list [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    puts [format "PATHS %s %s %s %s: %d endpoints under %+g ps, %.1f ps short in all" $mode $path_corner $check \
      $group [llength $below] $bound_ps $total]
    set list_file [file join $::env(PATHS_DIR) below_${mode}_${path_corner}_$group.tsv]
    set list_stream [open $list_file w]
    foreach line [lsort -real -index 0 $lines] {
      puts $list_stream [format "%.1f\t%s\t%s" {*}$line]
    }
    close $list_stream
  }
}
close $stream

# THRESHOLD FLAVOURS BY GROUP
# With PATHS_VT set, every endpoint's worst setup path is walked from its end
# back to its start point, and the cells on it are counted once a group by
# their threshold flavour, so that repair's swaps show by path group.
if {[info exists ::env(PATHS_VT)] && $check eq "setup"} {
  foreach {group arguments} $groups {
    set flavours [dict create R 0 L 0 SL 0]
    unset -nocomplain seen
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$arguments]
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      foreach pin [[$end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
          set name [get_full_name $cell]
          if {![info exists seen($name)] && [regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
            set seen($name) 1
            dict incr flavours $flavour
          }
        }
        if {[get_full_name $pin] eq $start} {
          break
        }
      }
    }
    set total [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
    puts [format "PATHS %s %s vt %s: %d endpoints, %d cells on their worst paths, RVT %d, LVT %d, SLVT %d (%.1f%%)" \
      $mode $path_corner $group [llength $ends] $total [dict get $flavours R] [dict get $flavours L] \
      [dict get $flavours SL] [expr {$total ? 100.0 * [dict get $flavours SL] / $total : 0.0}]]
  }
}
puts "PATHS DONE $mode $path_corner, details in $detail"

# Hold need and inserted delay of every register behind the writeback, redirect and refill inputs, at one corner.
set repo [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(INPUT_HOLD_REPO)]} {
  set repo $::env(INPUT_HOLD_REPO)
}

proc fail {message} {
  puts "INPUT HOLD FAIL: $message"
  exit 1
}

foreach name {INPUT_HOLD_DB INPUT_HOLD_SPEF_DIR INPUT_HOLD_CORNER INPUT_HOLD_DIR CELL_LIBS CELL_LIBS_FAST MACRO_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(INPUT_HOLD_CORNER)
if {$corner ni {slow fast}} {
  fail "no corner named '$corner'"
}
set spef [file join $::env(INPUT_HOLD_SPEF_DIR) [dict get {slow SS.spef fast FF.spef} $corner]]
set sdc_file [file join $repo constraints func.sdc]
foreach file [list $::env(INPUT_HOLD_DB) $spef $sdc_file] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
set out_dir $::env(INPUT_HOLD_DIR)
file mkdir $out_dir

# DESIGN
# One corner, its SPEF read before and after the constraints, as sign-off does.
set libraries [concat [expr {$corner eq "slow" ? $::env(CELL_LIBS) : $::env(CELL_LIBS_FAST)}] $::env(MACRO_LIBS)]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(INPUT_HOLD_DB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

set delay_type [expr {$corner eq "slow" ? "max" : "min"}]
set mean [mean_clock_arrival clk]

# HOLD CELLS
# Delay cells (HB*) and buffers that hold repair named hold*, each with its
# own delay (output arrival less input arrival, worse of rise and fall) and
# the setup slack through it.
proc cell_delay {instance side} {
  set input [get_pins -of_objects $instance -filter "direction == input"]
  set output [get_pins -of_objects $instance -filter "direction == output"]
  set worst ""
  foreach edge {rise fall} {
    set delay [expr {[get_property $output arrival_${side}_$edge] - [get_property $input arrival_${side}_$edge]}]
    if {$worst eq "" || ($side eq "max" ? $delay > $worst : $delay < $worst)} {
      set worst $delay
    }
  }
  return $worst
}

set cells_stream [open [file join $out_dir hold_cells_$corner.tsv] w]
puts $cells_stream [join {port_group cell master delay_ps setup_slack_ps} \t]
set registers_stream [open [file join $out_dir registers_$corner.tsv] w]
puts $registers_stream [join {port_group register startpoint slack_ps port_launch_ps clock_ps uncertainty_ps
  crpr_ps library_ps required_ps arrival_ps clock_early_ps clock_late_ps hold_cells hold_delay_ps} \t]
foreach {group pattern} {writeback {wb0_* wb1_*} redirect redir_* refill l2_*} {
  set ports [get_ports -filter "direction == input" $pattern]
  if {![llength $ports]} {
    fail "no input port matches $pattern"
  }
  set fanout [get_fanout -from $ports -flat]
  set cells [dict create]
  foreach instance [get_cells -of_objects $fanout] {
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    if {[string match HB* $master] || [string match hold* $name]} {
      dict set cells $name $instance
    }
  }
  foreach name [lsort [dict keys $cells]] {
    set instance [dict get $cells $name]
    set output [get_pins -of_objects $instance -filter "direction == output"]
    puts $cells_stream [join [list $group $name [get_property $instance ref_name] \
      [format %.2f [cell_delay $instance $delay_type]] [format %.2f [get_property $output slack_max]]] \t]
  }

  # PORT REGISTERS
  # The worst path from the group's ports to each register data pin, with
  # the terms of its required time read off the full report.
  set count 0
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set instance [get_cells -of_objects $pin]
    if {[string match fake* [get_property $instance ref_name]]} {
      continue
    }
    set ends [find_timing_paths -path_delay $delay_type -from $ports -to $pin -group_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    sta::redirect_string_begin
    report_checks -path_delay $delay_type -from [get_property $end startpoint] -to $pin -format full -digits 3
    set text [sta::redirect_string_end]
    set launch ""
    set clock ""
    set uncertainty 0.0
    set crpr 0.0
    set library 0.0
    set hold_names {}
    set hold_delay 0.0
    set register [get_full_name $instance]
    set capture 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+(?:[v^]\s+)?input external delay} $line -> increment time]} {
        set launch $time
      } elseif {[regexp {data arrival time} $line]} {
        set capture 1
      } elseif {!$capture && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)} $line -> increment time cell master]} {
        if {[string match HB* $master] || [string match hold* $cell]} {
          lappend hold_names $cell
          set hold_delay [expr {$hold_delay + $increment}]
        }
      } elseif {$capture && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock network delay} $line -> increment time]} {
        set clock $time
      } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock uncertainty} $line -> increment]} {
        set uncertainty $increment
      } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock reconvergence pessimism} $line -> increment]} {
        set crpr $increment
      } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+library (hold|setup) time} $line -> increment]} {
        set library $increment
      }
    }
    if {$launch eq "" || $clock eq ""} {
      fail "cannot read the path to [get_full_name $pin]"
    }
    set clock_pin [get_pins -of_objects $instance -filter "is_clock"]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    puts $registers_stream [join [list $group [get_full_name $pin] [get_full_name [get_property $end startpoint]] \
      [format %.2f [expr {[$end slack] * 1e12}]] $launch $clock $uncertainty $crpr $library \
      [format %.2f [expr {[$end data_required_time] * 1e12}]] [format %.2f [expr {[$end data_arrival_time] * 1e12}]] \
      [format %.2f $early] [format %.2f $late] [join $hold_names ,] [format %.2f $hold_delay]] \t]
    incr count
  }
  puts [format "INPUT HOLD %s %s: %d registers, %d hold cells" $corner $group $count [dict size $cells]]
}
close $cells_stream
close $registers_stream

set stream [open [file join $out_dir mean_$corner.tsv] w]
puts $stream [join [list mean_arrival $corner [format %.2f $mean]] \t]
close $stream
puts "INPUT HOLD DONE $corner in $out_dir"

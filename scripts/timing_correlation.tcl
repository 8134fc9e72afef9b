# Slack of every endpoint of the six path groups in one timing session, so that two sessions can be compared end by end.
set repo [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(CORRELATION_REPO)]} {
  set repo $::env(CORRELATION_REPO)
}

proc fail {message} {
  puts "CORRELATION FAIL: $message"
  exit 1
}

foreach name {CORRELATION_DB CORRELATION_MODE CORRELATION_CORNERS CORRELATION_PARASITICS CORRELATION_SDC_ORDER
              CORRELATION_FLOW_EXCEPTIONS CORRELATION_DIR CELL_LIBS CELL_LIBS_FAST MACRO_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(CORRELATION_MODE)
set corners $::env(CORRELATION_CORNERS)
set parasitics $::env(CORRELATION_PARASITICS)
set sdc_order $::env(CORRELATION_SDC_ORDER)
set flow_exceptions $::env(CORRELATION_FLOW_EXCEPTIONS)
set out_dir $::env(CORRELATION_DIR)
set sdc_file [file join $repo constraints $mode.sdc]
foreach corner $corners {
  if {$corner ni {slow fast}} {
    fail "no corner named '$corner'"
  }
}
if {$sdc_order ni {before after}} {
  fail "CORRELATION_SDC_ORDER is before or after, not '$sdc_order'"
}
foreach file [list $::env(CORRELATION_DB) $sdc_file] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
set spef_name [dict create slow SS.spef fast FF.spef]
if {$parasitics ni {extract placement}} {
  foreach corner $corners {
    if {![file exists [file join $parasitics [dict get $spef_name $corner]]]} {
      fail "no [dict get $spef_name $corner] in $parasitics"
    }
  }
}
file mkdir $out_dir

# LIBRARIES
# Cells first, since the first library sets the units. One corner is read
# without a corner name, as a single-corner timer does.
set libraries [dict create slow [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] \
  fast [concat $::env(CELL_LIBS_FAST) $::env(MACRO_LIBS)]]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [dict get $libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library [dict get $libraries $corners] {
    read_liberty $library
  }
}
read_db $::env(CORRELATION_DB)

# PARASITICS
# With several corners, each SPEF names its corner: without -corner a SPEF
# annotates one corner only and the other keeps no wires at all.
proc load_parasitics {} {
  global parasitics corners spef_name
  if {$parasitics eq "extract"} {
    extract_parasitics -for_timing -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    return
  }
  if {$parasitics eq "placement"} {
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return
  }
  foreach corner $corners {
    set spef [file join $parasitics [dict get $spef_name $corner]]
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

# CONSTRAINTS
# The flow reads its constraints before it extracts, so the port budgets'
# reference register is chosen on unloaded clock wires; sign-off reads them
# after its SPEF, and reads the SPEF again since the timer keeps the reduced
# nets that the reference search built.
set ::clock_tree_built 1
proc load_constraints {} {
  global sdc_file flow_exceptions
  read_sdc $sdc_file
  if {$flow_exceptions} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    foreach {from to} {clk ring_clk ring_clk clk clk tck tck clk} {
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
}

if {$sdc_order eq "before"} {
  load_constraints
  load_parasitics
} else {
  load_parasitics
  load_constraints
  if {$parasitics ni {extract placement}} {
    load_parasitics
  }
}
write_sdc [file join $out_dir constraints.sdc]

# PATH GROUPS
# As the worst-path report defines them.
source [file join $repo scripts path_groups.tcl]

# CLOCK REFERENCE
# Mean arrival of clk and the register that the port budgets count from.
set stream [open [file join $out_dir clock.tsv] w]
foreach corner $corners {
  puts $stream [join [list mean_arrival $corner [format %.2f [mean_clock_arrival clk $corner]]] \t]
}
close $stream

# SLACKS
# Setup at the slow corner, hold at the fast one, every endpoint of a group
# with its worst path.
set stream [open [file join $out_dir slacks.tsv] w]
puts $stream [join {group check corner endpoint startpoint slack_ps arrival_ps required_ps} \t]
foreach corner $corners {
  set check [dict get {slow setup fast hold} $corner]
  set delay_type [dict get {slow max fast min} $corner]
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach {group arguments} $groups {
    set ends [find_timing_paths -path_delay $delay_type -group_path_count 1000000 -endpoint_path_count 1 \
      {*}$corner_option {*}$arguments]
    foreach end $ends {
      puts $stream [join [list $group $check $corner [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]] [format %.2f [expr {[$end slack] * 1e12}]] \
        [format %.2f [expr {[$end data_arrival_time] * 1e12}]] \
        [format %.2f [expr {[$end data_required_time] * 1e12}]]] \t]
    }
    puts [format "CORRELATION %s %s %s: %d endpoints" $mode $corner $group [llength $ends]]
  }
}
close $stream
puts "CORRELATION DONE $mode [join $corners ,] in $out_dir"

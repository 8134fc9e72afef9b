source [file join [file dirname [info script]] .. common.tcl]

# The patched layout comes back from DEF, which keeps no dont_touch, so the
# spare gates, ties and tie nets are held again as the placement stage left them.
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# TIMING
set ::clock_tree_built 1
read_flow_constraints
set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rules
set report [file join $flow_dir eco_timing.rpt]
write_timing_summary $report
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report

# A miss stops the patch here. A hold miss is mended by a spare buffer in
# front of the failing pin, as a row of logic.tsv that the planner places.
lassign [corner_slacks slow max] setup
lassign [corner_slacks fast min] hold
if {$setup < 0 || $hold < 0} {
  error "load: the patched layout misses timing (setup $setup ps at slow, hold $hold ps at fast), see $report"
}

# The patch's long nets are driven by spare cells of drive 1 or 2, so their
# slew and load are held to Liberty's limits here as sign-off holds them.
set electrical [file join $flow_dir eco_electrical.rpt]
tee -file $electrical {report_check_types -max_slew -max_capacitance -violators -digits 3}
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "ELECTRICAL $slews slew and $loads capacitance violations"
if {$slews > 0 || $loads > 0} {
  error "load: the patched layout breaks $slews slew and $loads capacitance limits, see $electrical"
}

# PATCH PATHS
# The worst setup path at the slow corner and hold path at the fast corner
# through each output of a used spare.
set stream [open [file join $flow_dir eco_patch_paths.rpt] w]
puts $stream [format "%-26s %-24s %10s %10s" spare net setup_ps hold_ps]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [regexp {^spare_[0-9]+_} [$net getName]]} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set setup [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
    set hold [lindex [find_timing_paths -through $pin -path_delay min -corner fast] 0]
    set figures {}
    foreach path [list $setup $hold] {
      lappend figures [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
    }
    puts $stream [format "%-26s %-24s %10s %10s" $name [$net getName] {*}$figures]
  }
}
close $stream

write_stage_output

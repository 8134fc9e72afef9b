set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo flow part.tcl]

proc fail {message} {
  puts "POWER BREAKDOWN FAIL: $message"
  exit 1
}

foreach name {POWER_SIGNOFF POWER_DB POWER_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set run_dir $::env(POWER_SIGNOFF)
set database $::env(POWER_DB)
set report_file $::env(POWER_REPORT)
set table_file [file join $run_dir power instances.tsv]
set activity_file [file join $run_dir activity activity.tcl]
foreach file [list $database $table_file $activity_file] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# PER-INSTANCE TABLE
# Watts at the typical corner, as the sign-off power check wrote them.
set stream [open $table_file]
set header [gets $stream]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $table_file: $header"
}
set table_count 0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "unparsed line in $table_file: $line"
  }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      fail "unparsed power in $table_file: $line"
    }
  }
  set table_cell($name) $cell
  set table_power($name) [list $internal $switching $leakage]
  incr table_count
}
close $stream

# ACTIVITY
# Each entry is {transitions per second, fraction of the time high}, the
# density and duty that the power check gives the timer for that pin.
set stream [open $activity_file]
set activity_count 0
while {[gets $stream line] >= 0} {
  if {![string match {set "::so::activity(*} $line]} {
    continue
  }
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
      || ![string is double -strict $density] || ![string is double -strict $duty]} {
    fail "unparsed line in $activity_file: $line"
  }
  set activity([string map {\\ {}} $name]) [list $density $duty]
  incr activity_count
}
close $stream
if {$activity_count == 0} {
  fail "no activity in $activity_file"
}

proc density {pin} {
  global activity
  if {![info exists activity($pin)]} {
    fail "no activity for $pin"
  }
  return [lindex $activity($pin) 0]
}

proc duty {pin} {
  global activity
  if {![info exists activity($pin)]} {
    fail "no activity for $pin"
  }
  return [lindex $activity($pin) 1]
}

# MACRO POWER ADDED BY THE CHECK
# The check adds a fixed figure to every instance of a macro named under
# [power] macro_mw, on top of what the macro's Liberty gives.
set added_mw {}
foreach file [list [file join $repo signoff $design_top.limits.toml] [file join $repo signoff $design_top.shared.toml]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {-> body} [regexp -all -inline -line {^\s*macro_mw\s*=\s*\{(.*)\}\s*$} $text] {
    foreach pair [split $body ,] {
      if {![regexp {^\s*(\S+)\s*=\s*(\S+)\s*$} $pair -> macro value] || ![string is double -strict $value]} {
        fail "unparsed macro_mw entry in $file: $pair"
      }
      dict set added_mw $macro $value
    }
  }
  foreach {-> macro value} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*(\S+)\s*$} $text] {
    dict set added_mw $macro $value
  }
}

# DATABASE
read_db $database
set block [ord::get_db_block]

proc plain {object} {
  string map {\\ {}} [$object getName]
}

proc pin_name {iterm} {
  return "[plain [$iterm getInst]].[[$iterm getMTerm] getName]"
}

# A unit is named by its first two levels below the block, the 16 KB part's
# u_ifu not counted.
set unit_levels [expr {2 + [regexp -all {\.} $instance_prefix]}]

proc unit_name {name} {
  global unit_levels
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ""
  }
  set kept {}
  set depth 0
  foreach part [lrange $parts 0 end-1] {
    lappend kept $part
    if {[string match u_* $part] && [incr depth] == $unit_levels} {
      break
    }
  }
  return [join $kept .]
}

proc add {array_name key value} {
  upvar 1 $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) 0.0
  }
  set sums($key) [expr {$sums($key) + $value}]
}

proc sum {array_name key} {
  upvar 1 $array_name sums
  if {![info exists sums($key)]} {
    return 0.0
  }
  return $sums($key)
}

# CELL CLASSES
set instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [plain $inst]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    set class physical
  } elseif {[string match ICG* $cell]} {
    set class gate
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
    set class flop
  } elseif {[regexp {^(DHL|DLL)} $cell]} {
    set class latch
  } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
    set class buffer
  } else {
    set class logic
  }
  if {![info exists table_cell($name)]} {
    fail "$name of the database is not in $table_file"
  }
  if {$table_cell($name) ne $cell} {
    fail "$name is $cell in the database and $table_cell($name) in $table_file"
  }
  set class_of($inst) $class
  set name_of($inst) $name
  lappend instances $inst
}
if {[llength $instances] != $table_count} {
  fail "[llength $instances] instances in the database and $table_count in $table_file"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [plain $bterm]
    }
  }
  return ""
}

proc first_input {inst {pin ""}} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$pin eq "" || [[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CLOCK TRACE
# From a clock pin back to its port through buffers, inverters and clock
# gates. Returns the port (or the cell where the trace ends) and the gates
# passed on the way, nearest first.
proc clock_source {net} {
  global source_of class_of clock_network
  if {$net eq "NULL"} {
    return [list "(unconnected)" {}]
  }
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set port [input_port_of $net]
    set result [list [expr {$port eq "" ? "(undriven)" : $port}] {}]
  } else {
    set inst [$driver getInst]
    switch -- $class_of($inst) {
      buffer {
        set clock_network($inst) 1
        set result [clock_source [first_input $inst]]
      }
      gate {
        set clock_network($inst) 1
        lassign [clock_source [first_input $inst CLK]] root gates
        set result [list $root [linsert $gates 0 $inst]]
      }
      default {
        set result [list "[[$inst getMaster] getName] [plain $inst]" {}]
      }
    }
  }
  set source_of($net) $result
  return $result
}

set clock_sinks {}
foreach inst $instances {
  if {$class_of($inst) ni {flop latch macro gate}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set trace [clock_source [$iterm getNet]]
    if {$class_of($inst) ne "gate"} {
      lappend clock_sinks [list $inst $iterm {*}$trace]
    }
  }
}
foreach inst [array names clock_network] {
  if {$class_of($inst) eq "buffer"} {
    set class_of($inst) clock_buffer
  }
}

# GROUPS
proc group_of {class} {
  switch -- $class {
    clock_buffer - gate { return clock }
    flop - latch { return sequential }
    buffer - logic { return combinational }
    default { return $class }
  }
}

set groups {clock sequential combinational macro physical}
foreach group $groups {
  foreach key {count internal switching leakage} {
    set group_sum($group,$key) 0.0
  }
}
foreach inst $instances {
  set group [group_of $class_of($inst)]
  lassign $table_power($name_of($inst)) internal switching leakage
  set group_sum($group,count) [expr {$group_sum($group,count) + 1}]
  set group_sum($group,internal) [expr {$group_sum($group,internal) + $internal}]
  set group_sum($group,switching) [expr {$group_sum($group,switching) + $switching}]
  set group_sum($group,leakage) [expr {$group_sum($group,leakage) + $leakage}]
}

set macro_added 0.0
set macro_missing {}
foreach inst $instances {
  if {$class_of($inst) ne "macro"} {
    continue
  }
  set cell [[$inst getMaster] getName]
  if {[dict exists $added_mw $cell]} {
    set macro_added [expr {$macro_added + [dict get $added_mw $cell] * 1e-3}]
  } else {
    dict set macro_missing $cell 1
  }
}

# UNITS
# A cell whose name keeps the RTL hierarchy belongs to its unit. A cell
# without one (repair, tree and most synthesized logic) takes the unit of
# what it drives, or their common parent unit; "*" marks a cell that drives
# several top units.
interp recursionlimit {} 20000

proc common_unit {units} {
  if {[llength $units] == 0} {
    return ""
  }
  if {"*" in $units} {
    return "*"
  }
  set common [split [lindex $units 0] .]
  foreach unit [lrange $units 1 end] {
    set parts [split $unit .]
    set length 0
    while {$length < [llength $common] && $length < [llength $parts]
           && [lindex $common $length] eq [lindex $parts $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  while {[llength $common] > 0 && ![string match u_* [lindex $common end]]} {
    set common [lrange $common 0 end-1]
  }
  if {[llength $common] == 0} {
    return "*"
  }
  return [join $common .]
}

proc unit_of {inst} {
  global unit_memo name_of
  if {[info exists unit_memo($inst)]} {
    return $unit_memo($inst)
  }
  set own [unit_name $name_of($inst)]
  if {$own ne ""} {
    set unit_memo($inst) $own
    return $own
  }
  set unit_memo($inst) ""
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {$sink eq $iterm} {
        continue
      }
      set unit [unit_of [$sink getInst]]
      if {$unit ne ""} {
        dict set units $unit 1
      }
    }
  }
  set unit_memo($inst) [common_unit [dict keys $units]]
  return $unit_memo($inst)
}

# A cell that drives only ports takes the unit of what drives it.
proc unit_from_driver {inst} {
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne ""} {
      set unit [unit_of [$driver getInst]]
      if {$unit ne ""} {
        dict set units $unit 1
      }
    }
  }
  return [common_unit [dict keys $units]]
}

# Each unit is also summed with its replicas (threads, banks) together.
set unit_list {}
set family_list {}
foreach inst $instances {
  if {$class_of($inst) eq "physical"} {
    continue
  }
  set unit [unit_of $inst]
  if {$unit eq ""} {
    set unit [unit_from_driver $inst]
  }
  if {$unit in {"" "*"}} {
    set unit "(unattributed)"
  }
  regsub -all {\[[0-9]+\]} $unit {[*]} family
  if {$unit ni $unit_list} {
    lappend unit_list $unit
  }
  if {$family ni $family_list} {
    lappend family_list $family
  }
  lassign $table_power($name_of($inst)) internal switching leakage
  set added 0.0
  set cell [[$inst getMaster] getName]
  if {$class_of($inst) eq "macro" && [dict exists $added_mw $cell]} {
    set added [expr {[dict get $added_mw $cell] * 1e-3}]
  }
  set group [group_of $class_of($inst)]
  foreach {sums key} [list unit_sum $unit family_sum $family] {
    add $sums $key,count 1
    add $sums $key,total [expr {$internal + $switching + $leakage + $added}]
    add $sums $key,leakage $leakage
    add $sums $key,added $added
    add $sums $key,$group [expr {$internal + $switching}]
  }
}

set unit_total 0.0
foreach unit $unit_list {
  set unit_total [expr {$unit_total + [sum unit_sum $unit,total]}]
}
set table_total 0.0
foreach name [array names table_power] {
  lassign $table_power($name) internal switching leakage
  set table_total [expr {$table_total + $internal + $switching + $leakage}]
}
if {abs($unit_total - $table_total - $macro_added) > 1e-9 * max(1.0, $table_total)} {
  fail "the units add up to [expr {$unit_total * 1e3}] mW, the table and the added macro power to [expr {($table_total + $macro_added) * 1e3}] mW"
}

# FLOP CLOCK POWER
# Energy per clock transition of each flop cell, from the flops whose data
# and output pins never toggle, so that the clock alone gives their
# internal power.
array set energy_samples {}
foreach sink $clock_sinks {
  lassign $sink inst iterm root gates
  if {$class_of($inst) ne "flop"} {
    continue
  }
  set name $name_of($inst)
  set quiet 1
  foreach other [$inst getITerms] {
    if {$other eq $iterm || [$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
      continue
    }
    if {[density [pin_name $other]] != 0.0} {
      set quiet 0
      break
    }
  }
  set clock_density [density [pin_name $iterm]]
  if {$clock_density > 0.0} {
    set cell [[$inst getMaster] getName]
    set ratio [expr {[lindex $table_power($name) 0] / $clock_density}]
    if {$quiet} {
      lappend energy_samples($cell) $ratio
    }
    if {![info exists energy_bound($cell)] || $ratio < $energy_bound($cell)} {
      set energy_bound($cell) $ratio
    }
  }
}

# A cell with no quiet flop takes the lowest ratio of internal power to
# clock density among its flops, which can only overstate its clock energy.
set energy {}
foreach cell [lsort [array names energy_bound]] {
  if {[info exists energy_samples($cell)]} {
    set samples [lsort -real $energy_samples($cell)]
    dict set energy $cell [list [lindex $samples [expr {[llength $samples] / 2}]] [llength $samples]]
  } else {
    dict set energy $cell [list $energy_bound($cell) 0]
  }
}

# GATING
# Per clock root: flops, flops behind a gate, and the clock power of the
# flops. A flop whose RTL register has an enable ($_DFFE_, $_SDFFE_ or
# $_SDFFCE_ in its name) and no gate is built as a data mux, so its clock
# pin toggles every cycle.
set roots {}
set enable_registers {}
foreach sink $clock_sinks {
  lassign $sink inst iterm root gates
  set kind $class_of($inst)
  if {$kind ni {flop latch}} {
    continue
  }
  if {$root ni $roots} {
    lappend roots $root
  }
  if {$kind eq "latch"} {
    add root_sum $root,latches 1
    continue
  }
  set name $name_of($inst)
  set cell [[$inst getMaster] getName]
  if {![dict exists $energy $cell]} {
    fail "no flop of $cell has quiet data pins, so its clock energy is unknown"
  }
  set flop_clock [expr {[lindex [dict get $energy $cell] 0] * [density [pin_name $iterm]]}]

  # The flop's share of the leaf buffer that drives its clock pin
  set flop_leaf 0.0
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "" && $class_of([$driver getInst]) eq "clock_buffer"} {
    lassign $table_power($name_of([$driver getInst])) internal switching
    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    set flop_leaf [expr {($internal + $switching) / max(1, $loads)}]
  }

  add root_sum $root,flops 1
  if {[llength $gates] > 0} {
    add root_sum $root,gated 1
    add root_sum $root,gated_clock $flop_clock
    add gate_sum [lindex $gates 0],flops 1
    add gate_sum [lindex $gates 0],clock $flop_clock
    continue
  }
  add root_sum $root,ungated_clock $flop_clock
  add root_sum $root,ungated_leaf $flop_leaf
  if {[regexp {\$_S?DFFC?E_} $name]} {
    add root_sum $root,enable_flops 1
    add root_sum $root,enable_clock $flop_clock
    add root_sum $root,enable_leaf $flop_leaf
    regsub {\$_.*$} $name {} register
    regsub {\[[0-9]+\]$} $register {} register
    dict incr enable_registers $register
    lappend enable_changes [expr {[density [pin_name $iterm]] > 0.0 ? 2.0 * [density $name.QN] / [density [pin_name $iterm]] : 0.0}]
    add register_clock $register [expr {$flop_clock + $flop_leaf}]
  }
}

# CLOCK GATES
# Open rate from the enable's duty, and from the gated clock's pulses per
# cycle of its input clock as a cross-check.
set gate_groups {}
foreach inst $instances {
  if {$class_of($inst) ne "gate"} {
    continue
  }
  set name $name_of($inst)
  regsub -all {\[[0-9]+\]} $name {[*]} pattern
  if {![dict exists $gate_groups $pattern]} {
    dict set gate_groups $pattern {}
  }
  dict lappend gate_groups $pattern $inst
  set clock_density [density $name.CLK]
  set gate_duty($inst) [duty $name.ENA]
  set gate_pulses($inst) [expr {$clock_density > 0.0 ? [density $name.GCLK] / $clock_density : 0.0}]
  if {[density $name.SE] != 0.0 || [duty $name.SE] != 0.0} {
    fail "$name has its test enable active in the workload"
  }
}

# IDLE FIELDS
# Logic that the fields of a port reach before the first register, macro or
# gate. The testbench drives random values on the fields while valid is low,
# so this logic switches without a transfer. The waste is estimated as its
# dynamic power times the share of the time that valid is low, which is what
# fields held still between transfers would save.
set field_groups {
  redirect        redir_valid   redir_*
  refill_response l2_rsp_valid  l2_rsp_*
  ring_input      ring_in_valid ring_in_*
  writeback0      wb0_valid     wb0_*
  writeback1      wb1_valid     wb1_*
}
set reached_all {}
foreach {group valid pattern} $field_groups {
  set ports {}
  set nets {}
  set field_density 0.0
  foreach bterm [$block getBTerms] {
    set port [plain $bterm]
    if {[$bterm getIoType] ne "INPUT" || ![string match $pattern $port] || $port eq $valid} {
      continue
    }
    lappend ports $port
    set field_density [expr {$field_density + [density $port]}]
    if {[$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  if {[llength $ports] == 0} {
    fail "no field ports match $pattern"
  }
  set cone {}
  set endpoints {}
  set endpoint_pins {}
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$class_of($inst) in {flop latch macro gate}} {
        dict set endpoints $inst 1
        dict set endpoint_pins [pin_name $iterm] 1
        continue
      }
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      dict set cone $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set dynamic 0.0
  set leakage_sum 0.0
  foreach inst [dict keys $cone] {
    lassign $table_power($name_of($inst)) internal switching leakage
    set dynamic [expr {$dynamic + $internal + $switching}]
    set leakage_sum [expr {$leakage_sum + $leakage}]
    dict set reached_all $inst 1
  }
  set pin_density 0.0
  foreach pin [dict keys $endpoint_pins] {
    set pin_density [expr {$pin_density + [density $pin]}]
  }
  set pin_density [expr {[dict size $endpoint_pins] > 0 ? $pin_density / [dict size $endpoint_pins] : 0.0}]
  set valid_duty [duty $valid]
  set field_result($group) [list $valid [llength $ports] [expr {$field_density / [llength $ports]}] $valid_duty \
    [dict size $cone] $dynamic $leakage_sum [dict size $endpoints] $pin_density [expr {$dynamic * (1.0 - $valid_duty)}]]
}

# CHECK'S OWN FIGURES
set check_figures {}
set json_file [file join $run_dir report.json]
if {[file exists $json_file]} {
  set stream [open $json_file]
  set text [read $stream]
  close $stream
  foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
                  sequential_power_mw combinational_power_mw macro_power_mw workload_ns workload_energy_nj} {
    if {[regexp "\"$figure\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
      dict set check_figures $figure $value
    }
  }
}

# REPORT
proc mw {watts} {
  format %.2f [expr {$watts * 1e3}]
}

proc pct {part whole} {
  if {$whole == 0.0} {
    return "-"
  }
  format %.1f%% [expr {100.0 * $part / $whole}]
}

set cell_total 0.0
set leakage_total 0.0
foreach group $groups {
  set cell_total [expr {$cell_total + $group_sum($group,internal) + $group_sum($group,switching) + $group_sum($group,leakage)}]
  set leakage_total [expr {$leakage_total + $group_sum($group,leakage)}]
}
set check_total [expr {$cell_total + $macro_added}]

set out [open $report_file w]
puts $out "Power of the sign-off workload run"
puts $out "Run folder: $run_dir"
puts $out "Database:   $database"
puts $out "Instances:  $table_count in the table and the database, $activity_count pins and ports with activity"
puts $out ""
puts $out "TOTAL"
puts $out [format "  %-52s %9s mW" "Cells and macros, from the per-instance table" [mw $cell_total]]
puts $out [format "  %-52s %9s mW" "Macro power added by the check (macro_mw)" [mw $macro_added]]
puts $out [format "  %-52s %9s mW" "Total, as the check counts it" [mw $check_total]]
if {[dict size $macro_missing] > 0} {
  puts $out "  Macros without a macro_mw entry: [dict keys $macro_missing]"
}
set internal_total 0.0
set switching_total 0.0
foreach group $groups {
  set internal_total [expr {$internal_total + $group_sum($group,internal)}]
  set switching_total [expr {$switching_total + $group_sum($group,switching)}]
}
proc group_total {group} {
  global group_sum
  expr {$group_sum($group,internal) + $group_sum($group,switching) + $group_sum($group,leakage)}
}
set own_figures [list power_mw $check_total internal_power_mw $internal_total switching_power_mw $switching_total \
  leakage_power_mw $leakage_total clock_power_mw [group_total clock] sequential_power_mw [group_total sequential] \
  combinational_power_mw [group_total combinational] macro_power_mw [expr {[group_total macro] + $macro_added}]]
if {[dict exists $check_figures power_mw]} {
  puts $out [format "  %-28s %10s %12s" "figure (mW)" here report.json]
  foreach {figure value} $own_figures {
    if {[dict exists $check_figures $figure]} {
      puts $out [format "  %-28s %10.3f %12.3f" $figure [expr {$value * 1e3}] [dict get $check_figures $figure]]
    } else {
      puts $out [format "  %-28s %10.3f %12s" $figure [expr {$value * 1e3}] absent]
    }
  }
  foreach figure {workload_ns workload_energy_nj} {
    if {[dict exists $check_figures $figure]} {
      puts $out [format "  %-28s %10s %12s" $figure "" [dict get $check_figures $figure]]
    }
  }
  if {abs([dict get $check_figures power_mw] - $check_total * 1e3) > 0.01} {
    close $out
    fail "the table and the added macro power give [mw $check_total] mW, the run's report.json [dict get $check_figures power_mw] mW"
  }
} else {
  puts $out "  The run folder has no report.json with power_mw, so the check's own figures were not compared."
}
puts $out ""

puts $out "BY GROUP (mW; dynamic is internal plus switching)"
puts $out [format "  %-28s %8s %9s %9s %9s %9s %9s %7s" group cells internal switching dynamic leakage total share]
foreach group $groups {
  set dynamic [expr {$group_sum($group,internal) + $group_sum($group,switching)}]
  set total [expr {$dynamic + $group_sum($group,leakage)}]
  set label [dict get {clock "clock network" sequential sequential combinational combinational
                       macro "macros, Liberty" physical "fill, tap and decap"} $group]
  puts $out [format "  %-28s %8d %9s %9s %9s %9s %9s %7s" $label [expr {int($group_sum($group,count))}] \
    [mw $group_sum($group,internal)] [mw $group_sum($group,switching)] [mw $dynamic] [mw $group_sum($group,leakage)] \
    [mw $total] [pct $total $check_total]]
  if {$group eq "macro"} {
    puts $out [format "  %-28s %8d %9s %9s %9s %9s %9s %7s" "macros, added by the check" [expr {int($group_sum($group,count))}] \
      - - - - [mw $macro_added] [pct $macro_added $check_total]]
  }
}
puts $out [format "  %-28s %8s %9s %9s %9s %9s %9s" total "" [mw $internal_total] [mw $switching_total] \
  [mw [expr {$internal_total + $switching_total}]] [mw $leakage_total] [mw $check_total]]
puts $out [format "  Leakage: %s mW, of which macros %s mW and standard cells %s mW" [mw $leakage_total] \
  [mw $group_sum(macro,leakage)] [mw [expr {$leakage_total - $group_sum(macro,leakage)}]]]
puts $out "  Classes: macros = block masters; clock network = ICG cells, and the buffers and inverters met on"
puts $out "  the trace from each clock pin back to its port; sequential = SDF, DFF and ASYNC_DFF flops and DHL"
puts $out "  and DLL latches; combinational = every other cell. The added macro power is the macro_mw figure"
puts $out "  of the sign-off configuration for each instance, and counts in the total column alone."
puts $out ""

proc unit_table {out title sums_name units} {
  upvar #0 $sums_name sums
  puts $out $title
  puts $out [format "  %-48s %7s %8s %8s %8s %8s %8s %8s %8s" unit cells clock sequent. combin. macro added leakage total]
  set ordered [lsort -command [list apply {{sums_name a b} {
    upvar #0 $sums_name sums
    expr {$sums($b,total) < $sums($a,total) ? -1 : ($sums($b,total) > $sums($a,total) ? 1 : 0)}
  }} $sums_name] $units]
  foreach unit $ordered {
    set row {}
    foreach key {clock sequential combinational macro added leakage total} {
      lappend row [mw [sum sums $unit,$key]]
    }
    puts $out [format "  %-48s %7d %8s %8s %8s %8s %8s %8s %8s" $unit [expr {int([sum sums $unit,count])}] {*}$row]
  }
}

unit_table $out "BY UNIT (mW; clock, sequential, combinational and macro are dynamic, added is the check's macro power)" \
  unit_sum $unit_list
puts $out "  A unit is the first two levels of u_ instances in a cell's name. A cell without a hierarchical name"
puts $out "  takes the unit of the cells it drives, or their common parent unit; one that drives only ports takes"
puts $out "  that of its drivers. Cells that drive several top units stay unattributed."
puts $out ""
unit_table $out "BY UNIT WITH REPLICAS TOGETHER ([*] stands for every index)" family_sum $family_list
puts $out ""

puts $out "FLOP CLOCK ENERGY (internal energy per clock transition of flops whose other pins never toggle)"
foreach cell [dict keys $energy] {
  lassign [dict get $energy $cell] joules samples
  if {$samples > 0} {
    puts $out [format "  %-24s %6.3f fJ, median of %d quiet flops" $cell [expr {$joules * 1e15}] $samples]
  } else {
    puts $out [format "  %-24s %6.3f fJ, upper bound, since no flop of it is quiet" $cell [expr {$joules * 1e15}]]
  }
}
puts $out ""

puts $out "GATING BY CLOCK ROOT (clock power = flop clock-pin internal power, mW)"
puts $out [format "  %-12s %7s %7s %7s %9s %9s %10s %10s %10s" root flops gated share gated_clk ungated "+leaf" enable_ffs enable_clk]
set all_flops 0
set all_gated 0
foreach root $roots {
  set flops [expr {int([sum root_sum $root,flops])}]
  set gated [expr {int([sum root_sum $root,gated])}]
  incr all_flops $flops
  incr all_gated $gated
  puts $out [format "  %-12s %7d %7d %7s %9s %9s %10s %10d %10s" $root $flops $gated [pct $gated $flops] \
    [mw [sum root_sum $root,gated_clock]] [mw [sum root_sum $root,ungated_clock]] [mw [sum root_sum $root,ungated_leaf]] \
    [expr {int([sum root_sum $root,enable_flops])}] \
    [mw [expr {[sum root_sum $root,enable_clock] + [sum root_sum $root,enable_leaf]}]]]
  if {[sum root_sum $root,latches] > 0} {
    puts $out "  $root also clocks [expr {int([sum root_sum $root,latches])}] latches"
  }
}
puts $out [format "  All roots: %d flops, %d behind a clock gate (%s)" $all_flops $all_gated [pct $all_gated $all_flops]]
puts $out "  +leaf is the ungated flops' share of the leaf buffers that drive them. enable_clk is the clock pin and"
puts $out "  leaf share of the ungated flops whose register has an enable, built as a data mux."
if {[info exists enable_changes]} {
  set mean_change [expr {[tcl::mathop::+ {*}$enable_changes] / [llength $enable_changes]}]
  puts $out [format "  Their outputs change in %.1f%% of cycles on average, a lower bound on how often a gate would open." \
    [expr {100.0 * $mean_change}]]
}
puts $out ""

puts $out "UNGATED ENABLE REGISTERS (flops, and their clock pin and leaf share in mW)"
set registers [lsort -stride 2 -index 1 -integer -decreasing $enable_registers]
foreach {register count} [lrange $registers 0 39] {
  puts $out [format "  %6d %7s  %s" $count [mw [sum register_clock $register]] $register]
}
if {[llength $registers] > 80} {
  puts $out "  ... and [expr {[llength $registers] / 2 - 40}] more registers"
}
puts $out ""

puts $out "CLOCK GATES (open rate = enable duty; pulses = gated clock rises per input clock cycle)"
puts $out [format "  %-62s %5s %6s %8s %8s %8s %8s %9s" group gates flops duty_min duty_mean duty_max pulses clock_mW]
set weighted 0.0
set weighted_flops 0
foreach pattern [dict keys $gate_groups] {
  set insts [dict get $gate_groups $pattern]
  set duties {}
  set pulses {}
  set flops 0
  set clock 0.0
  foreach inst $insts {
    lappend duties $gate_duty($inst)
    lappend pulses $gate_pulses($inst)
    set behind [sum gate_sum $inst,flops]
    set flops [expr {$flops + int($behind)}]
    set clock [expr {$clock + [sum gate_sum $inst,clock]}]
    set weighted [expr {$weighted + $behind * $gate_duty($inst)}]
    set weighted_flops [expr {$weighted_flops + int($behind)}]
  }
  puts $out [format "  %-62s %5d %6d %8.4f %8.4f %8.4f %8.4f %9s" $pattern [llength $insts] $flops \
    [tcl::mathfunc::min {*}$duties] [expr {[tcl::mathop::+ {*}$duties] / [llength $duties]}] \
    [tcl::mathfunc::max {*}$duties] [expr {[tcl::mathop::+ {*}$pulses] / [llength $pulses]}] [mw $clock]]
}
if {$weighted_flops > 0} {
  puts $out [format "  Gated flops see their gate open %.2f%% of the time, weighted by flops behind each gate." \
    [expr {100.0 * $weighted / $weighted_flops}]]
}
puts $out ""

puts $out "IDLE FIELDS (logic between the field ports and the first register, macro or gate; mW)"
puts $out [format "  %-16s %-14s %6s %10s %8s %7s %9s %8s %9s %10s %9s" group valid fields toggles/s duty cells dynamic leakage endpoints "at pins/s" waste]
set reached_dynamic 0.0
foreach inst [dict keys $reached_all] {
  lassign $table_power($name_of($inst)) internal switching
  set reached_dynamic [expr {$reached_dynamic + $internal + $switching}]
}
set waste_total 0.0
foreach {group valid pattern} $field_groups {
  lassign $field_result($group) valid ports field_density valid_duty cells dynamic leakage endpoints pin_density waste
  set waste_total [expr {$waste_total + $waste}]
  puts $out [format "  %-16s %-14s %6d %10.3g %8.4f %7d %9s %8s %9d %10.3g %9s" $group $valid $ports $field_density $valid_duty \
    $cells [mw $dynamic] [mw $leakage] $endpoints $pin_density [mw $waste]]
}
puts $out [format "  All groups: %d cells, %s mW dynamic; estimated waste %s mW (a cell reached from two groups counts in both)" \
  [dict size $reached_all] [mw $reached_dynamic] [mw $waste_total]]
puts $out "  toggles/s is the mean of the field ports, at pins/s that of the endpoint pins that the fields reach."
puts $out "  The waste is the dynamic power of the reached logic times the share of the time that valid is low."
close $out

puts "POWER BREAKDOWN [mw $check_total] mW as the check counts it ([mw $cell_total] mW of cells and macros, [mw $macro_added] mW added for macros), written to $report_file"

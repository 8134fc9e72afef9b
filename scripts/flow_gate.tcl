set mode $::env(GATE_MODE)
set failures {}

read_db $::env(GATE_DB)
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
set block [ord::get_db_block]

# CONSTRAINTS
# Every message while the SDC is read counts, since a pattern that matches nothing is only
# a warning to the timer.
utl::redirectStringBegin
read_sdc $::env(GATE_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    lappend failures "constraint: $line"
  }
}

with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
foreach line [split [string trim $unconstrained] \n] {
  if {$line ne ""} {
    lappend failures "endpoint: [string trim $line]"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend failures "macro: the design holds no macro"
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro: $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [overlaps $box [$blockage getBBox]]} {
      lappend failures "macro: $name overlaps a hard placement blockage"
    }
  }
  foreach other $macros {
    if {[$other getName] > $name && [overlaps $box [$other getBBox]]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# SUPPLIES
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
if {![llength $supplies]} {
  lappend failures "supply: the design has no power or ground net"
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

foreach net $supplies {
  if {[catch {check_power_grid -net [$net getName] -dont_require_terminals} message]} {
    lappend failures "supply: [$net getName]: $message"
  }
}

# RESULT
set report [open $::env(GATE_REPORT) w]
foreach failure $failures {
  puts $report $failure
}
puts $report "$mode: [llength $failures] failures"
close $report

if {[llength $failures]} {
  puts "$mode: [llength $failures] failures, the first: [lindex $failures 0]"
  exit 1
}
puts "$mode: constraints, endpoints, macros and supplies pass"

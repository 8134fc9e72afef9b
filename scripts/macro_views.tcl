# Writes a copy of a memory's Liberty view without its power groups, for the power and drop checks.
# The kit's memory views give every clock pin the same placeholder energy per edge, on both edges and
# for every size, while the specification gives each memory's power, which the sign-off
# configuration adds per instance. Timing arcs, pins and areas are kept as they are.
lassign $argv source target
if {[llength $argv] != 2 || ![file exists $source]} {
  puts "MACRO VIEWS FAIL: usage: macro_views.tcl KIT_LIB COPY (source '$source')"
  exit 1
}
set stream [open $source]
set text [read $stream]
close $stream

set kept {}
set removed 0
set position 0
while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
  lassign $match start open_end
  append kept [string range $text $position [expr {$start - 1}]]
  set depth 1
  set index [expr {$open_end + 1}]
  while {$depth > 0 && $index < [string length $text]} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
    }
    incr index
  }
  if {$depth != 0} {
    puts "MACRO VIEWS FAIL: $source: an internal_power group does not close"
    exit 1
  }
  set position $index
  incr removed
}
append kept [string range $text $position end]
# A group that swallowed a pin or an arc would leave fewer in the copy.
foreach pattern {{\mpin\s*\(} {\mbus\s*\(} {\mtiming\s*\(\s*\)}} {
  set before [regexp -all $pattern $text]
  set after [regexp -all $pattern $kept]
  if {$before != $after} {
    puts "MACRO VIEWS FAIL: $source: $before groups match '$pattern', the copy keeps $after"
    exit 1
  }
}
set leakage [regsub -all {\mcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $kept {cell_leakage_power : 0;} kept]
if {$removed == 0 || $leakage != 1} {
  puts "MACRO VIEWS FAIL: $source: $removed power groups and $leakage leakage lines, where some groups and one line are expected"
  exit 1
}
file mkdir [file dirname $target]
set stream [open $target w]
puts -nonewline $stream "/* Copy of [file tail $source] without power groups, written by scripts/macro_views.tcl. */\n$kept"
close $stream
puts "MACRO VIEWS [file tail $target]: $removed power groups removed, leakage set to 0"

# Open rate of each group of clock gates in the workload's measured window,
# from a workload run of the RTL with tests/gate_activity.sv bound into every
# clock gate wrapper.
proc fail {message} {
  puts "GATE ACTIVITY FAIL: $message"
  exit 1
}

lassign $argv log from_ns to_ns
if {![file exists $log]} {
  fail "no log $log"
}
set stream [open $log]
set text [read $stream]
close $stream

# The window given to the probes must be the one that the run measured.
foreach {figure expected} [list workload_start_ns $from_ns workload_end_ns $to_ns] {
  if {![regexp "FIGURE $figure (\\d+)" $text -> value]} {
    fail "the run printed no $figure"
  }
  if {$value != $expected} {
    fail "the run measured $figure $value, the probes counted from $expected"
  }
}

set gates 0
foreach line [split $text "\n"] {
  if {![string match "GATE *" $line]} {
    continue
  }
  if {![regexp {^GATE (\S+)\.u_gate_activity open (\d+) of (\d+)$} $line -> path open cycles]} {
    fail "unparsed line: $line"
  }
  set group [regsub -all {\[\d+\]} [regsub {^[^.]+\.dut\.} $path ""] {[*]}]
  lappend rates($group) [expr {double($open) / $cycles}]
  incr gates
}
if {$gates == 0} {
  fail "no gate reported"
}

puts [format "%-64s %5s %8s %8s %8s" group gates mean min max]
foreach group [lsort [array names rates]] {
  set values $rates($group)
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-64s %5d %7.2f%% %7.2f%% %7.2f%%" $group [llength $values] [expr {100 * $mean}] \
    [expr {100 * [tcl::mathfunc::min {*}$values]}] [expr {100 * [tcl::mathfunc::max {*}$values]}]]
}
puts "GATE ACTIVITY DONE $gates gates"

package require json

# Reads the scan description and writes each chain's flop count and inversion as plusargs
# for the shift simulation: scan_plusargs.tcl DESCRIPTION OUTPUT
lassign $argv description output
set chain_count 16

if {[catch {open $description} stream]} {
  puts "SCAN SIM FAIL: cannot read the scan description $description"
  exit 1
}
set text [read $stream]
close $stream
if {[catch {json::json2dict $text} scan]} {
  puts "SCAN SIM FAIL: $description is not JSON: $scan"
  exit 1
}

set chains [dict get $scan chains]
if {[llength $chains] != $chain_count} {
  puts "SCAN SIM FAIL: $description holds [llength $chains] chains, not $chain_count"
  exit 1
}

set plusargs {}
set seen {}
foreach chain $chains {
  foreach key {chain flops inverted} {
    if {![dict exists $chain $key]} {
      puts "SCAN SIM FAIL: a chain of $description has no '$key'"
      exit 1
    }
  }
  set index [dict get $chain chain]
  set flops [dict get $chain flops]
  set inverted [dict get $chain inverted]
  if {![string is integer -strict $index] || $index < 0 || $index >= $chain_count || $index in $seen} {
    puts "SCAN SIM FAIL: chain number '$index' in $description is out of range or repeated"
    exit 1
  }
  if {![string is integer -strict $flops] || ![string is boolean -strict $inverted]} {
    puts "SCAN SIM FAIL: chain $index of $description has flops '$flops' and inverted '$inverted'"
    exit 1
  }

  lappend seen $index
  lappend plusargs "+length$index=$flops" "+inverted$index=[expr {[string is true $inverted] ? 1 : 0}]"
}

set stream [open $output w]
puts $stream [join $plusargs \n]
close $stream

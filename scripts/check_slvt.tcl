# Share of SLVT cells among the standard cells of a netlist: check_slvt.tcl NETLIST LIMIT_PCT
lassign $argv netlist limit

source [file join [file dirname [file dirname [file normalize [info script]]]] flow part.tcl]
set macros $macro_masters
set physical {TAPCELL* FILLER* DECAP*}
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}

if {[catch {open $netlist} stream]} {
  puts "SLVT FAIL: cannot read $netlist"
  exit 1
}

# COUNT
# An instance line starts with its master and its name. Lines of any other
# form are declarations or the rest of a connection list.
array set count {R 0 L 0 SL 0}
set macro_count 0
set physical_count 0
set unknown {}
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $line -> master name]} {
    continue
  }
  if {$master in $keywords} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    set is_physical 0
    foreach pattern $physical {
      if {[string match $pattern $master]} {
        set is_physical 1
      }
    }
    if {$is_physical} {
      incr physical_count
    } else {
      incr count($flavour)
    }
  } elseif {$master in $macros} {
    incr macro_count
  } else {
    lappend unknown "$master $name"
  }
}
close $stream

set cells [expr {$count(R) + $count(L) + $count(SL)}]
if {[llength $unknown] > 0} {
  puts "SLVT FAIL: [llength $unknown] instances of no known kind in $netlist: [lrange $unknown 0 4]"
  exit 1
}
if {$cells == 0} {
  puts "SLVT FAIL: no standard cell found in $netlist"
  exit 1
}

# RESULT
set share [expr {100.0 * $count(SL) / $cells}]
set figures [format "%d of %d standard cells are SLVT (%.2f%%, limit %.0f%%); RVT %d, LVT %d; %d macros and %d physical cells not counted; %s" \
  $count(SL) $cells $share $limit $count(R) $count(L) $macro_count $physical_count $netlist]
if {$share > $limit} {
  puts "SLVT FAIL: $figures"
  exit 1
}
puts "SLVT PASS: $figures"

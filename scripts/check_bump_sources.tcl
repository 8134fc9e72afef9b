# The bump points that the sign-off configuration feeds the drop from must be the power-grid stage's.
lassign $argv config built
proc fail {message} {
  puts "BUMP SOURCES FAIL: $message"
  exit 1
}
if {[llength $argv] != 2} {
  fail "usage: check_bump_sources.tcl CONFIG BUILT_BUMPS"
}

# sources FILE: the source lines in order, one rail header and one point per line
proc sources {file} {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
  set stream [open $file]
  set lines {}
  set inside 0
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^sources\.(\S+)\s*=\s*\[$} $line -> rail]} {
      lappend lines "rail $rail"
      set inside 1
    } elseif {$inside && [regexp {^\["(\w+)",\s*([\d.]+),\s*([\d.]+)\],?$} $line -> layer x y]} {
      lappend lines [format "%s %.3f %.3f" $layer $x $y]
    } elseif {$inside && $line eq "\]"} {
      set inside 0
    } elseif {$inside} {
      fail "$file: unread line '$line'"
    }
  }
  close $stream
  return $lines
}

set committed [sources $config]
set expected [sources $built]
if {![llength $expected]} {
  fail "$built holds no source points"
}
if {$committed ne $expected} {
  set index 0
  while {[lindex $committed $index] eq [lindex $expected $index]} {
    incr index
  }
  fail "$config differs from $built at point $index: '[lindex $committed $index]' against '[lindex $expected $index]'"
}
set rails [llength [lsearch -all $expected "rail *"]]
puts "BUMP SOURCES PASS: [expr {[llength $expected] - $rails}] points on $rails rails agree with $built"

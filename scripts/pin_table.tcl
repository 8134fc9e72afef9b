# Placed pins of a DEF by edge, interface and layer, as reStructuredText tables: pin_table.tcl DEF
lassign $argv def_file

proc fail {message} {
  puts stderr "PIN TABLE FAIL: $message"
  exit 1
}

if {[llength $argv] != 1} {
  fail "usage: tclsh pin_table.tcl DEF"
}
if {[catch {open $def_file} stream]} {
  fail "cannot read $def_file"
}

# INTERFACES
# In the order that the floorplan lays them along the edges.
set interfaces {
  Refill {l2_req_* l2_rsp_*}
  {Issue 0} {iss0_*}
  {Writeback 0} {wb0_*}
  {Writeback 1} {wb1_*}
  {Issue 1} {iss1_*}
  Redirect {redir_*}
  Ring {ring_*}
  TAP {tck tms tdi tdo trst_n}
  {Scan and test} {scan_in* scan_en test_mode scan_out*}
  {Clock and reset} {clk rst_n}
}

proc interface_of {name} {
  global interfaces
  foreach {label patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $label $pattern]
      }
    }
  }
  fail "port $name belongs to no interface"
}

# PARSING
# Pins are read from the PINS section with their layer rectangle and FIXED or
# PLACED origin. Only the N orientation is expected, as the floorplan writes.
set dbu ""
set die_points {}
set in_pins 0
set pin ""
set pins {}
set pin_boxes {}
set shapes {}
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    foreach {x y} [regexp -all -inline {\-?\d+} $points] {
      lappend die_points $x $y
    }
    continue
  }
  if {[regexp {^\s*PINS\s+\d+\s*;} $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^\s*END\s+PINS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$} $line -> pin rest]} {
    set use SIGNAL
    regexp {\+\s+USE\s+(\w+)} $rest -> use
    dict set pins $pin use $use
    set shapes {}
    continue
  }
  if {[regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer x0 y0 x1 y1]} {
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
    continue
  }
  if {[regexp {\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $line -> status x y orient]} {
    if {$orient ne "N"} {
      fail "line $line_number: pin $pin has orientation $orient, only N is read"
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      dict lappend pin_boxes $pin [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    set shapes {}
    continue
  }
  if {[regexp {^\s*\+\s+(PORT|SPECIAL|DIRECTION|USE)} $line] || [string trim $line] eq ""} {
    continue
  }
  fail "line $line_number: cannot read '[string trim $line]'"
}
close $stream

if {$dbu eq ""} {
  fail "$def_file has no UNITS line"
}
if {[llength $die_points] != 12} {
  fail "$def_file has a die of [expr {[llength $die_points] / 2}] corners, not the six of an L"
}
if {[dict size $pins] == 0} {
  fail "$def_file has no pins"
}

# OUTLINE
# The notch corner is the one corner of the L inside the bounding box.
set xs {}
set ys {}
foreach {x y} $die_points {
  lappend xs $x
  lappend ys $y
}
set die_width [tcl::mathfunc::max {*}$xs]
set die_height [tcl::mathfunc::max {*}$ys]
set notch_x ""
foreach {x y} $die_points {
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  fail "the die has no inner corner"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# EDGES
# A pin belongs to the edge that its rectangle reaches within half a micron.
# The inset is the gap between the rectangle and that edge.
set reach [expr {$dbu / 2}]
set edge_order {west south notch_west notch_south}
set edge_names {west {West edge} south {South edge} notch_west {Notch west edge} notch_south {Notch south edge}}
set rows {}
set supplies {}
dict for {pin info} $pins {
  if {![dict exists $pin_boxes $pin]} {
    fail "pin $pin has no placed shape"
  }
  set boxes [dict get $pin_boxes $pin]
  if {[dict get $info use] in {POWER GROUND}} {
    dict set supplies $pin $boxes
    continue
  }
  if {[llength $boxes] != 1} {
    fail "pin $pin has [llength $boxes] shapes, where one is expected"
  }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  if {$x0 <= $reach} {
    set edge west
    set inset $x0
    set along [expr {($y0 + $y1) / 2}]
  } elseif {$y0 <= $reach} {
    set edge south
    set inset $y0
    set along [expr {($x0 + $x1) / 2}]
  } elseif {$x0 >= $notch_x && abs($notch_y - $y1) <= $reach} {
    set edge notch_south
    set inset [expr {$notch_y - $y1}]
    set along [expr {($x0 + $x1) / 2}]
  } elseif {$y0 >= $notch_y && abs($notch_x - $x1) <= $reach} {
    set edge notch_west
    set inset [expr {$notch_x - $x1}]
    set along [expr {($y0 + $y1) / 2}]
  } else {
    fail "pin $pin at ([um $x0], [um $y0]) stands on no edge of the L"
  }
  lappend rows [list $edge $along $pin $layer $inset]
}

# RUNS
# Neighbouring pins of one interface along an edge form a run, one table row.
set table {}
foreach edge $edge_order {
  set edge_pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]]
  set run_label ""
  foreach row $edge_pins {
    lassign $row - along pin layer inset
    lassign [interface_of $pin] label pattern
    if {$label ne $run_label} {
      lappend table [dict create edge $edge label $label patterns {} pins {}]
      set run_label $label
    }
    set run [lindex $table end]
    if {$pattern ni [dict get $run patterns]} {
      dict lappend run patterns $pattern
    }
    dict lappend run pins [list $along $layer $inset]
    lset table end $run
  }
}

proc pitch_text {pins} {
  set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set parts {}
  foreach layer $layers {
    set along [lsort -integer [lmap pin [lsearch -all -inline -index 1 $pins $layer] {lindex $pin 0}]]
    if {[llength $along] < 2} {
      lappend parts "$layer .."
      continue
    }
    set gaps {}
    for {set index 1} {$index < [llength $along]} {incr index} {
      lappend gaps [expr {[lindex $along $index] - [lindex $along $index-1]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$gaps] / double([llength $gaps])}]
    lappend parts [format "%s %.3f (min %.3f)" $layer [um $mean] [um [tcl::mathfunc::min {*}$gaps]]]
  }
  return [join $parts ", "]
}

# SIGNAL PIN TABLE
puts ".. list-table:: Signal pins, from [file tail $def_file]"
puts "   :header-rows: 1"
puts ""
foreach heading {Edge Interface Ports Layers Pins {Span along the edge (um)} {Pitch per layer, mean (um)} {Inset (um)}} {
  puts "   [expr {$heading eq "Edge" ? "* -" : "  -"}] $heading"
}
set total 0
foreach run $table {
  set run_pins [dict get $run pins]
  set along [lmap pin $run_pins {lindex $pin 0}]
  set layers [lsort -unique [lmap pin $run_pins {lindex $pin 1}]]
  set insets [lsort -unique [lmap pin $run_pins {lindex $pin 2}]]
  set ports [join [lmap pattern [dict get $run patterns] {format "``%s``" $pattern}] ", "]
  set count [llength $run_pins]
  incr total $count
  puts "   * - [dict get $edge_names [dict get $run edge]]"
  puts "     - [dict get $run label]"
  puts "     - $ports"
  puts "     - [join $layers {, }]"
  puts "     - $count"
  puts [format "     - %.3f to %.3f" [um [tcl::mathfunc::min {*}$along]] [um [tcl::mathfunc::max {*}$along]]]
  puts "     - [pitch_text $run_pins]"
  puts "     - [join [lmap inset $insets {format %.3f [um $inset]}] {, }]"
}
puts ""
puts "Signal pins: $total. Die [format %.3f [um $die_width]] x [format %.3f [um $die_height]] um,\
  notch corner at ([format %.3f [um $notch_x]], [format %.3f [um $notch_y]]) um."

# SUPPLY PINS
# Each supply pin is a set of straps. Their widths and the span they cover are
# given per layer.
if {[dict size $supplies] > 0} {
  puts ""
  puts ".. list-table:: Supply pins, from [file tail $def_file]"
  puts "   :header-rows: 1"
  puts ""
  foreach heading {Net Layer Shapes {Widths (um)} {Lengths (um)} {Centres, first to last (um)}} {
    puts "   [expr {$heading eq "Net" ? "* -" : "  -"}] $heading"
  }
  dict for {net boxes} $supplies {
    foreach layer [lsort -unique [lmap box $boxes {lindex $box 0}]] {
      set widths {}
      set lengths {}
      set centres {}
      foreach box [lsearch -all -inline -index 0 $boxes $layer] {
        lassign $box - x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        lappend widths [format %.3f [um $width]]
        lappend lengths [format %.3f [um $length]]
        if {$x1 - $x0 < $y1 - $y0} {
          lappend centres [expr {($x0 + $x1) / 2}]
        } else {
          lappend centres [expr {($y0 + $y1) / 2}]
        }
      }
      puts "   * - $net"
      puts "     - $layer"
      puts "     - [llength $widths]"
      puts "     - [join [lsort -unique -real $widths] {, }]"
      puts "     - [join [lsort -unique -real $lengths] {, }]"
      puts [format "     - %.3f to %.3f" [um [tcl::mathfunc::min {*}$centres]] [um [tcl::mathfunc::max {*}$centres]]]
    }
  }
}

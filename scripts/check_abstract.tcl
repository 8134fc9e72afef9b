# INPUT
source [file join [file dirname [file dirname [file normalize [info script]]]] flow part.tcl]
set lef_file $::env(VIEW_LEF)
set def_file $::env(VIEW_DEF)
set lef_dir [file join $::env(PLATFORM_DIR) lef]
set notch_inset 0.1
set edge_reach 0.5

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "ABSTRACT FAIL $message"
}

foreach file [list $lef_file $def_file] {
  if {![file exists $file]} {
    puts "ABSTRACT FAIL input: $file does not exist"
    exit 1
  }
}

# OUTLINE AND PINS OF THE LAYOUT
# Only the header and the PINS section of the DEF are read, by text, because
# the abstract must match the layout and not a second reading of itself.
set stream [open $def_file]
set def_pins {}
set section ""
set pin ""
while {[gets $stream line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
    continue
  }
  if {[regexp {^DIEAREA (.*);} $line -> points]} {
    set die_points [lmap {x y} [regsub -all {[()]} $points ""] {list [expr {$x / double($def_dbu)}] [expr {$y / double($def_dbu)}]}]
    continue
  }
  if {[regexp {^PINS \d+} $line]} {
    set section pins
    continue
  }
  if {$section ne "pins"} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> pin]} {
    set pin [string map {\\ ""} $pin]
    dict set def_pins $pin {}
  }
  foreach {match layer} [regexp -all -inline {\+ LAYER (\S+)} $line] {
    dict lappend def_pins $pin $layer
  }
}
close $stream
if {![info exists die_points] || [llength $die_points] != 6} {
  puts "ABSTRACT FAIL input: no six-cornered DIEAREA in $def_file"
  exit 1
}

set xs [lsort -unique -real [lmap point $die_points {lindex $point 0}]]
set ys [lsort -unique -real [lmap point $die_points {lindex $point 1}]]
lassign $xs die_left notch_x die_right
lassign $ys die_bottom notch_y die_top
if {[lsearch -exact $die_points [list $die_right $die_top]] >= 0} {
  puts "ABSTRACT FAIL input: the DIEAREA has its north-east corner, so it is no L with a north-east notch"
  exit 1
}
puts [format "ABSTRACT layout: %.3f x %.3f um, notch from x %.3f and y %.3f, %d pins" \
  $die_right $die_top $notch_x $notch_y [dict size $def_pins]]

# ABSTRACT
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
read_lef $lef_file
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  puts "ABSTRACT FAIL the LEF holds no macro $design_top"
  exit 1
}
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
proc microns {box} {
  global dbu
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
set epsilon [expr {0.5 / $dbu}]

# SIZE
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
if {abs($width - $die_right) > $epsilon || abs($height - $die_top) > $epsilon} {
  fail [format "size %.3f x %.3f differs from the die %.3f x %.3f" $width $height $die_right $die_top]
}

# OBSTRUCTIONS
# Each blocked layer must lie within the L, stay out of the notch and still
# block most of the L. Pin slots account for the rest.
set l_area [expr {$die_right * $notch_y + $notch_x * ($die_top - $notch_y)}]
set layer_area {}
set layer_boxes {}
foreach box [$master getObstructions] {
  lassign [microns $box] x0 y0 x1 y1
  set layer [[$box getTechLayer] getName]
  if {$x1 > $notch_x + $epsilon && $y1 > $notch_y + $epsilon} {
    fail [format "obstruction on %s reaches into the notch (%.3f %.3f %.3f %.3f)" $layer $x0 $y0 $x1 $y1]
  }
  if {$x0 < -$epsilon || $y0 < -$epsilon || $x1 > $die_right + $epsilon || $y1 > $die_top + $epsilon} {
    fail [format "obstruction on %s leaves the outline (%.3f %.3f %.3f %.3f)" $layer $x0 $y0 $x1 $y1]
  }
  set covered [expr {[dict exists $layer_area $layer] ? [dict get $layer_area $layer] : 0.0}]
  dict set layer_area $layer [expr {$covered + ($x1 - $x0) * ($y1 - $y0)}]
  dict lappend layer_boxes $layer [list $x0 $y0 $x1 $y1]
}
if {![dict size $layer_area]} {
  fail "the abstract has no obstructions"
}
set least_share 1.0
dict for {layer area} $layer_area {
  set share [expr {$area / $l_area}]
  set least_share [expr {min($least_share, $share)}]
  if {$share > 1.0 + 1e-6 || $share < 0.9} {
    fail [format "obstructions on %s cover %.1f um2, the L has %.1f um2" $layer $area $l_area]
  }
}
puts [format "ABSTRACT obstructions: %d layers, each at least %.1f %% of the L (%.1f um2)" \
  [dict size $layer_area] [expr {100.0 * $least_share}] $l_area]

# blocked LAYER X0 Y0 X1 Y1: whether an obstruction on LAYER overlaps the rectangle
proc blocked {layer x0 y0 x1 y1} {
  global layer_boxes epsilon
  if {![dict exists $layer_boxes $layer]} {
    return 0
  }
  foreach box [dict get $layer_boxes $layer] {
    lassign $box left bottom right top
    if {min($x1, $right) - max($x0, $left) > $epsilon && min($y1, $top) - max($y0, $bottom) > $epsilon} {
      return 1
    }
  }
  return 0
}

# PORTS
set notch_pins 0
set blocked_pins 0
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail "pin $name has a shape off the routing layers"
        continue
      }
      lappend layers [$layer getName]
      lassign [microns $box] x0 y0 x1 y1
      if {$x1 > $notch_x + $epsilon && $y1 > $notch_y + $epsilon} {
        fail [format "pin %s reaches into the notch (%.3f %.3f %.3f %.3f)" $name $x0 $y0 $x1 $y1]
      }
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      # Pins on the notch edges stand back by the inset, on every other edge they touch it.
      set gaps {}
      if {$y0 >= $notch_y - $edge_reach && $y1 <= $notch_y + $epsilon && $x0 >= $notch_x - $epsilon} {
        lappend gaps [expr {$notch_y - $y1}]
      }
      if {$x0 >= $notch_x - $edge_reach && $x1 <= $notch_x + $epsilon && $y0 >= $notch_y - $epsilon} {
        lappend gaps [expr {$notch_x - $x1}]
      }
      foreach gap $gaps {
        incr notch_pins
        if {abs($gap - $notch_inset) > $epsilon} {
          fail [format "pin %s stands %.3f um inside the notch edge, not %.3f" $name $gap $notch_inset]
        }
      }

      # The pin and its way out to the nearest edge must be free on its own layer.
      set layer_name [$layer getName]
      set way [list $x0 $y0 $x1 $y1]
      set edges 0
      foreach {index edge} [list 0 0 1 0 2 $die_right 3 $die_top] {
        if {abs([lindex $way $index] - $edge) <= $edge_reach} {
          lset way $index $edge
          incr edges
        }
      }
      if {$x0 >= $notch_x - $epsilon && $y1 <= $notch_y + $epsilon && $notch_y - $y1 <= $edge_reach} {
        lset way 3 $notch_y
        incr edges
      }
      if {$y0 >= $notch_y - $epsilon && $x1 <= $notch_x + $epsilon && $notch_x - $x1 <= $edge_reach} {
        lset way 2 $notch_x
        incr edges
      }
      if {!$edges} {
        fail [format "pin %s stands on no edge (%.3f %.3f %.3f %.3f)" $name $x0 $y0 $x1 $y1]
      } elseif {[blocked $layer_name {*}$way]} {
        incr blocked_pins
        if {$blocked_pins <= 5} {
          fail [format "pin %s on %s is covered by an obstruction on its way to the edge" $name $layer_name]
        }
      }
    }
  }
  dict set lef_pins $name [lsort -unique $layers]
  if {![llength $layers]} {
    fail "pin $name has no shape"
  }
}
foreach name [dict keys $def_pins] {
  if {![dict exists $lef_pins $name]} {
    fail "port $name of the layout is missing from the abstract"
  } elseif {[lsort -unique [dict get $def_pins $name]] ne [dict get $lef_pins $name]} {
    fail "pin $name is on [dict get $lef_pins $name] in the abstract and on [lsort -unique [dict get $def_pins $name]] in the layout"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $def_pins $name]} {
    fail "pin $name of the abstract is no port of the layout"
  }
}
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    fail "the abstract has no $use pin $name"
  }
}
if {$blocked_pins > 5} {
  fail "[expr {$blocked_pins - 5}] more pins are covered on their way to the edge"
}
puts [format "ABSTRACT pins: %d in the abstract, %d in the layout, %d shapes on the notch edges, %d covered" \
  [dict size $lef_pins] [dict size $def_pins] $notch_pins $blocked_pins]
if {!$notch_pins} {
  fail "no pin stands on a notch edge"
}

if {[llength $failures]} {
  puts "ABSTRACT FAIL [llength $failures] faults"
  exit 1
}
puts "ABSTRACT PASS"

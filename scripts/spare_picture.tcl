foreach name {PICTURE_DEF PICTURE_PNG SPARE_PLAN} {
  if {![info exists ::env($name)]} {
    error "spare picture: $name is not set"
  }
}

source [file join [file dirname [info script]] picture_layout.tcl]

# CLUSTER KINDS
set stream [open $::env(SPARE_PLAN)]
set kinds {}
foreach line [split [read $stream] \n] {
  set fields [split $line \t]
  if {[string is integer -strict [lindex $fields 0]]} {
    dict set kinds [lindex $fields 0] [lindex $fields 1]
  }
}
close $stream
if {[dict size $kinds] == 0} {
  error "spare picture: $::env(SPARE_PLAN) names no cluster"
}

# CLUSTER BOXES
set boxes {}
set members {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster] || ![dict exists $kinds $cluster]} {
    continue
  }
  dict lappend members $cluster [$inst getName]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $cluster]} {
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $cluster $corners
}
if {[dict size $boxes] == 0} {
  error "spare picture: no spare_* cell in $::env(PICTURE_DEF)"
}

# MARKS
# Highlights and labels are refused outside the GUI, so the marks and the
# image are made inside a hidden GUI session. The square is a text glyph of
# fixed size (about 8 um at the default resolution), centred on the
# cluster's box, since a ruler would print its length beside every edge.
set colors {control {magenta 3} datapath {cyan 2}}
set die [$block getDieArea]
set resolution [expr {[$die dx] / $dbu / 900}]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

proc mark_clusters {} {
  global boxes members kinds colors dbu die resolution
  dict for {cluster box} $boxes {
    lassign [dict get $colors [dict get $kinds $cluster]] color group
    foreach name [dict get $members $cluster] {
      gui::highlight_inst $name $group
    }
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2 / $dbu}]
    set y [expr {($y0 + $y1) / 2 / $dbu}]
    gui::add_label $x $y "\u25a1" center $color 40 square_$cluster
    gui::add_label $x [expr {$y1 / $dbu + 5.5}] $cluster center $color 14 number_$cluster
  }

  # The legend stands in the notch, which is empty.
  set legend_x [expr {[$die xMax] / $dbu - 30}]
  set legend_y [expr {[$die yMax] / $dbu - 10}]
  foreach kind {control datapath} {
    gui::add_label $legend_x $legend_y "$kind cluster" center [lindex [dict get $colors $kind] 0] 16 legend_$kind
    set legend_y [expr {$legend_y - 8}]
  }

  # Signal and clock wires would hide the marks, so only cells, macros and pins are drawn.
  save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
}

file delete $::env(PICTURE_PNG)
gui::show mark_clusters false
if {![file exists $::env(PICTURE_PNG)]} {
  error "spare picture: no image written to $::env(PICTURE_PNG)"
}
set unmarked {}
foreach cluster [dict keys $kinds] {
  if {![dict exists $boxes $cluster]} {
    lappend unmarked $cluster
  }
}
if {[llength $unmarked] > 0} {
  puts "SPARE PICTURE clusters of the plan without a cell in the layout: $unmarked"
}
puts "SPARE PICTURE [dict size $boxes] of [dict size $kinds] clusters marked in $::env(PICTURE_PNG)"

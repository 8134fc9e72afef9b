# INPUT
set lef_file $::env(VIEW_LEF)
set lef_dir [file join $::env(PLATFORM_DIR) lef]
set work_dir $::env(ACCESS_DIR)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow part.tcl]
set block_name $design_top
file mkdir $work_dir

if {![file exists $lef_file]} {
  puts "PIN ACCESS FAIL input: $lef_file does not exist"
  exit 1
}

read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
read_lef $lef_file

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $block_name]
if {$master eq "NULL"} {
  puts "PIN ACCESS FAIL the LEF holds no macro $block_name"
  exit 1
}

# TOP
# The block sits in a top a margin larger on every side. The margin of
# 5.76 um is a whole number of pitches on M1 to M9 (2.88 um is the least
# common multiple), so that the block's tracks fall on the top's. The notch stays
# empty, as it is for the execution cluster, and its corner of the top is
# the top's own north-east corner.
set margin 5.76
set offset [expr {round($margin * $dbu)}]
set block_width [$master getWidth]
set block_height [$master getHeight]
set top_width [expr {$block_width + 2 * $offset}]
set top_height [expr {$block_height + 2 * $offset}]

set chip [odb::dbChip_create $db]
set top [odb::dbBlock_create $chip pin_access_top]
$top setDieArea [odb::new_Rect 0 0 $top_width $top_height]
set inst [odb::dbInst_create $top $master u_block]
$inst setOrigin $offset $offset
$inst setPlacementStatus FIRM

# WIRES FROM OUTSIDE
# Each signal pin of the block gets a top port on its own layer, straight
# across from it on the top's edge that the pin faces: west and south pins
# face the outer edges, and the notch pins face north or east through the
# notch. A wire between them can only run outside the L.
set pin_count 0
set pins_of_edge [dict create west 0 south 0 north 0 east 0]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    puts "PIN ACCESS FAIL $name has [llength $boxes] shapes, where one is expected"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set x0 [expr {[$box xMin] + $offset}]
  set y0 [expr {[$box yMin] + $offset}]
  set x1 [expr {[$box xMax] + $offset}]
  set y1 [expr {[$box yMax] + $offset}]
  set pin_length [expr {round(0.2 * $dbu)}]

  # The edge a pin faces is the one that its layer runs to. Vertical layers
  # leave the south edge or the notch's south edge, horizontal ones the west
  # edge or the notch's west edge.
  if {[$layer getDirection] eq "VERTICAL"} {
    if {[$box yMin] < $block_height / 4} {
      set edge south
      set port_box [list $x0 0 $x1 $pin_length]
    } else {
      set edge north
      set port_box [list $x0 [expr {$top_height - $pin_length}] $x1 $top_height]
    }
  } else {
    if {[$box xMin] < $block_width / 4} {
      set edge west
      set port_box [list 0 $y0 $pin_length $y1]
    } else {
      set edge east
      set port_box [list [expr {$top_width - $pin_length}] $y0 $top_width $y1]
    }
  }
  dict incr pins_of_edge $edge

  set net [odb::dbNet_create $top "n_$name"]
  $net setSigType SIGNAL
  [$inst findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net "p_$name"]
  if {[$mterm getIoType] eq "INPUT"} {
    $bterm setIoType OUTPUT
  } else {
    $bterm setIoType INPUT
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  odb::dbBox_create $bpin $layer {*}$port_box
  incr pin_count
}
puts "PIN ACCESS top [expr {$top_width / double($dbu)}] x [expr {$top_height / double($dbu)}] um, $pin_count pins, by edge $pins_of_edge"

# ROUTING
make_tracks
set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose
set drc_report [file join $work_dir pin_access_drc.rpt]
detailed_route -output_drc $drc_report -verbose 0 -droute_end_iter 20

# RESULT
# Every net must be routed, touch its block pin and use only the pin's own
# layer. The router's violations are counted from its report.
set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 40} {
    puts "PIN ACCESS FAIL $message"
  }
}

set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $stream
}
if {$violations > 0} {
  fail "$violations router violations in $drc_report"
}

foreach net [$top getNets] {
  set iterm [lindex [$net getITerms] 0]
  set mterm [$iterm getMTerm]
  set pin_layer ""
  set pin_rect ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_layer [[$box getTechLayer] getName]
      set pin_rect [list [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] \
        [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$mterm getName] is not routed"
    continue
  }
  set layers {}
  set touches 0
  lassign $pin_rect px0 py0 px1 py1
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layers [lsort -unique [concat $layers via]]
      continue
    }
    set layer_name [[$shape getTechLayer] getName]
    set layers [lsort -unique [concat $layers $layer_name]]
    if {$layer_name eq $pin_layer && [$shape xMin] <= $px1 && [$shape xMax] >= $px0 \
        && [$shape yMin] <= $py1 && [$shape yMax] >= $py0} {
      set touches 1
    }
  }
  if {!$touches} {
    fail "[$mterm getName] is not reached on $pin_layer"
  } elseif {$layers ne [list $pin_layer]} {
    fail "[$mterm getName] leaves its layer $pin_layer (wire on $layers)"
  }
}

if {$failures == 0} {
  puts "PIN ACCESS PASS $pin_count pins reached from outside the L on their own layers, 0 router violations"
  exit 0
}
puts "PIN ACCESS FAIL $failures failures"
exit 1

set corners slow
source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [l_outline]
set die_width [expr {round([dict get $outline die_width] * $dbu)}]
set die_height [expr {round([dict get $outline die_height] * $dbu)}]
set notch_x [expr {round([dict get $outline notch_x] * $dbu)}]
set notch_y [expr {round([dict get $outline notch_y] * $dbu)}]
set edge_reach [expr {round(0.5 * $dbu)}]

# ABSTRACT
# The writer blocks each used layer over the whole bounding box, notch and pins included.
set lef [file join $::env(VIEW_DIR) $design_top.lef]
set raw $lef.raw
write_abstract_lef -bloat_occupied_layers $raw

# PIN SLOTS
# A pin under its own layer's obstruction has no access point at the top, so
# each signal pin gets a slot running out to the edge it stands on. The notch
# pins stand 0.1 um inside the L, and their slot crosses that strip. The
# obstruction counts as wide metal, which needs 0.072 um to a wire on M2 to
# M7, so the slot clears the pin by the least whole number of pitches that
# keeps that spacing. One pitch (0.048 or 0.064 um) was too little.
set wide_spacing [expr {round(0.072 * $dbu)}]
set slots {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      set clearance [expr {$pitch * int(ceil($wide_spacing / double($pitch)))}]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set left [expr {$x0 - $clearance}]
      set bottom [expr {$y0 - $clearance}]
      set right [expr {$x1 + $clearance}]
      set top [expr {$y1 + $clearance}]
      if {$x0 <= $edge_reach} {
        set left 0
      }
      if {$y0 <= $edge_reach} {
        set bottom 0
      }
      if {$die_width - $x1 <= $edge_reach} {
        set right $die_width
      }
      if {$die_height - $y1 <= $edge_reach} {
        set top $die_height
      }
      if {$x0 >= $notch_x && $notch_y - $y1 <= $edge_reach && $y1 <= $notch_y} {
        set top $notch_y
      }
      if {$y0 >= $notch_y && $notch_x - $x1 <= $edge_reach && $x1 <= $notch_x} {
        set right $notch_x
      }
      dict lappend slots [$layer getName] [odb::newSetFromRect $left $bottom $right $top]
    }
  }
}

# L OBSTRUCTIONS
# Each blocked layer is the L, without the notch, less the pin slots on that
# layer. The tech LEF has no OVERLAP layer, so SIZE keeps the bounding box.
set l_shape [odb::orSet [odb::newSetFromRect 0 0 $die_width $notch_y] \
  [odb::newSetFromRect 0 $notch_y $notch_x $die_height]]
set source [open $raw]
set sink [open $lef w]
set section ""
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer_name]} {
    # The block draws nothing above M9, and the chip's bumps over the L
    # land on the pad layer, so that layer stays free.
    if {$layer_name eq "Pad"} {
      continue
    }
    puts $sink $line
    set shape $l_shape
    if {[dict exists $slots $layer_name]} {
      set shape [odb::subtractSet $shape [odb::orSets [dict get $slots $layer_name]]]
    }
    foreach rect [odb::getRectangles $shape] {
      puts $sink [format "%s RECT  %.3f %.3f %.3f %.3f ;" $indent \
        [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
        [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
    }
    continue
  } elseif {$section eq "obs"} {
    if {![regexp {^\s*RECT\s+0\s+0\s+\S+\s+\S+\s*;} $line]} {
      error "abstract: the writer gave an obstruction other than the whole box: $line"
    }
    continue
  }
  puts $sink $line
}
close $source
close $sink
file delete $raw

source [file join [file dirname [info script]] common.tcl]

read_stage_input
set block [ord::get_db_block]
set outline [l_outline]
dict with outline {}

connect_supplies
set_voltage_domain -power $power_net -ground $ground_net

# BUMP SITES
# The bumps stand on a square array at a 50 um pitch, each on a 16 um pad
# that must lie wholly over the L. The rails alternate in both directions,
# so that every site's four neighbours belong to the other rail.
set bump_pitch 50.0
set pad_size 16.0
set half_pad [expr {$pad_size / 2}]

proc over_l {x y half} {
  global die_width die_height notch_x notch_y
  if {$x - $half < 0 || $y - $half < 0 || $x + $half > $die_width || $y + $half > $die_height} {
    return 0
  }
  return [expr {$x + $half <= $notch_x || $y + $half <= $notch_y}]
}

# bump_array FIRST_X FIRST_Y PHASE: the sites of each rail, with the power
# rail at the origin for phase 0 and the ground rail for phase 1
proc bump_array {first_x first_y phase} {
  global power_net ground_net bump_pitch half_pad die_width die_height
  set sites [dict create $power_net {} $ground_net {}]
  set row 0
  for {set y $first_y} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    set column 0
    for {set x $first_x} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
      set net [expr {($row + $column + $phase) % 2 ? $ground_net : $power_net}]
      if {[over_l $x $y $half_pad]} {
        dict lappend sites $net [list $x $y]
      }
      incr column
    }
    incr row
  }
  return $sites
}

# reach SITES: the largest distance from a macro's centre to the nearest
# bump of either rail, in um
proc reach {sites} {
  global macro_centres
  set worst 0.0
  foreach centre $macro_centres {
    lassign $centre cx cy
    dict for {net points} $sites {
      set nearest 1e9
      foreach point $points {
        lassign $point x y
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  return $worst
}

# The macros draw a third of the power at a few points, and the register
# file's 20 mW sit in the south arm, so the array's origin and the rail at
# it are chosen to bring bumps of both rails nearest to every macro, then
# for the most pads of the rail that gets fewer, then the most in all. The
# origin is searched in 0.5 um steps across and 2 um steps up. The M8 and
# M9 straps take their phase from it, so that every bump lands on a strap
# of its own net.
set macro_centres {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
# score_less A B: whether score A is better than B, item by item, lower first
proc score_less {a b} {
  foreach left $a right $b {
    if {$left != $right} {
      return [expr {$left < $right}]
    }
  }
  return 0
}

set best_score {}
for {set first_x $half_pad} {$first_x < $half_pad + $bump_pitch} {set first_x [expr {$first_x + 0.5}]} {
  for {set first_y $half_pad} {$first_y < $half_pad + $bump_pitch} {set first_y [expr {$first_y + 2.0}]} {
    foreach phase {0 1} {
      set sites [bump_array $first_x $first_y $phase]
      set power_count [llength [dict get $sites $power_net]]
      set ground_count [llength [dict get $sites $ground_net]]
      set score [list [expr {round([reach $sites])}] [expr {-min($power_count, $ground_count)}] \
        [expr {-($power_count + $ground_count)}]]
      if {$best_score eq "" || [score_less $score $best_score]} {
        set best_score $score
        set bump_sites $sites
        set bump_origin [list $first_x $first_y [lindex [list $power_net $ground_net] $phase]]
      }
    }
  }
}
lassign $bump_origin bump_origin_x bump_origin_y origin_net
puts "BUMPS origin ($bump_origin_x, $bump_origin_y) on $origin_net, reach [lindex $best_score 0] um"

# CORE GRID
# M8 and M9 carry seven straps of each net in every 50 um, ground halfway
# between power, with a power strap under the array's origin. Every column
# of sites then stands on a power strap, so a power pad covers three straps
# of its net and a ground pad the two beside the centre. A 10 um pitch left
# clearly more drop.
# The M9 straps are the block's supply pins, where the bumps land.
set top_pitch [expr {50.0 / 7}]
set top_width 1.6
set top_offset [expr {fmod($bump_origin_x - $core_left, $top_pitch)}]
define_pdn_grid -name core -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 every 2.16 um puts two straps of each net into every register file
# channel. With one, the buffers crowded into those short rows were the
# worst node of the drop analysis.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -offset $top_offset

# Cuts between M6 and M7 and between M8 and M9 are spread apart, because
# the default arrays break the via spacing rules of those layers.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Each macro's supply pins are M4 bars across its full width. Its own M5
# straps every 1.08 um meet every bar and carry the macro's current up to
# the core M6 straps.
define_pdn_grid -name macros -macro -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# HOT SPOTS
# The register file puts 20 mW into the south arm, which is fed only from
# its own bumps and from the west. Its M8 straps, and the M9 straps east of
# the notch's inner corner, which run in this arm alone, are widened to the
# layers' 2 um limit after the grid is built. The vias stay inside them.
# The 16 KB part's four data macros put another 20 mW into the west arm, so
# the M8 straps over them and the M9 straps over the cache pairs are
# widened too. A strap is widened where it lies within a hot spot's span
# across its direction: M8 in y, M9 in x.
set arm_width 2.0
set dbu [$block getDbUnitsPerMicron]
set hot_spots [list [list "south arm" [expr {round($notch_x * $dbu)}] [expr {round($die_width * $dbu)}] \
  0 [expr {round(($notch_y - $margin) * $dbu)}]]]
if {$cache_kb == 16} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      set row [$box yMin]
      if {![info exists pair_box($row)]} {
        set pair_box($row) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
      lassign $pair_box($row) x0 x1 y0 y1
      set pair_box($row) [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] $y0 $y1]
    }
  }
  foreach row [lsort -integer [array names pair_box]] {
    lappend hot_spots [list "cache pair at y [expr {$row / double($dbu)}]" {*}$pair_box($row)]
  }
}
set grow [expr {round(($arm_width - $top_width) * $dbu / 2)}]
set widened 0
foreach net [list $power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set hot 0
      foreach spot $hot_spots {
        lassign $spot name x0 x1 y0 y1
        if {([$layer getName] eq "M8" && [$box yMin] >= $y0 && [$box yMax] <= $y1) ||
            ([$layer getName] eq "M9" && [$box xMin] >= $x0 && [$box xMax] <= $x1)} {
          set hot 1
          break
        }
      }
      if {!$hot} {
        continue
      }
      if {[$layer getName] eq "M8"} {
        odb::dbSBox_create $swire $layer [$box xMin] [expr {[$box yMin] - $grow}] \
          [$box xMax] [expr {[$box yMax] + $grow}] STRIPE
      } else {
        odb::dbSBox_create $swire $layer [expr {[$box xMin] - $grow}] [$box yMin] \
          [expr {[$box xMax] + $grow}] [$box yMax] STRIPE
      }
      odb::dbSBox_destroy $box
      incr widened
    }
  }
}
puts "HOT SPOTS $widened straps widened to $arm_width um over [join [lmap spot $hot_spots {lindex $spot 0}] { and }]"

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

# Each bump is written as points along every M9 strap of its net under its
# pad, since the pad's via array lands on all of them, so that the pad's
# width counts in the drop analysis. Points off a strap, where the pad
# overhangs the core, are left out.
proc straps_under {net x y} {
  global half_pad
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round(($x - $half_pad) * $dbu)}]
  set right [expr {round(($x + $half_pad) * $dbu)}]
  set bottom [expr {round(($y - $half_pad) * $dbu)}]
  set top [expr {round(($y + $half_pad) * $dbu)}]
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" &&
          [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend found [list [expr {min(max($centre, $left), $right) / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return [lsort -unique $found]
}

set pad_points 9
set toml [open [file join $flow_dir bumps.toml] w]
set tcl [open [file join $flow_dir bumps.tcl] w]
puts $toml "# Written by flow/pdn.tcl: up to $pad_points points on each M9 strap of its net under each [expr {int($pad_size)}] um bump pad."
puts $tcl "# Written by flow/pdn.tcl: bump pad centres on M9."
puts $tcl "set bump_pad_size $pad_size"
dict for {net centres} $bump_sites {
  set points {}
  foreach centre $centres {
    lassign $centre x y
    set landed {}
    foreach strap [straps_under $net $x $y] {
      lassign $strap strap_x strap_bottom strap_top
      for {set point 0} {$point < $pad_points} {incr point} {
        set along [expr {$y - $half_pad + $point * $pad_size / ($pad_points - 1)}]
        if {$along >= $strap_bottom && $along <= $strap_top} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $along]
          lappend landed $strap_x
        }
      }
    }
    set strap_count [llength [lsort -unique $landed]]
    if {$strap_count < 2} {
      error "pdn: the $net bump at $centre lands on $strap_count M9 straps of its net, fewer than two"
    }
  }
  set points [lsort -unique $points]
  puts $toml "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts $tcl "set bump_sites($net) {[join [lmap centre $centres {format {{%.3f %.3f}} {*}$centre}] { }]}"
  puts "BUMPS $net [llength $centres] sites, [llength $points] feed points"
}
close $toml
close $tcl

write_stage_output

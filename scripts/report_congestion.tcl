# Routed track use in square tiles of the final layout, die-wide and in a named region.
set repo [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "CONGESTION FAIL: $message"
  exit 1
}

foreach name {CONGESTION_DB CONGESTION_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(CONGESTION_DB)]} {
  fail "$::env(CONGESTION_DB) does not exist"
}
set corners slow
set ::env(FLOW_DIR) $::env(CONGESTION_DIR)
source [file join $repo flow common.tcl]
read_db $::env(CONGESTION_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The tile is 2.16 um (eight rows), near the global router's cell. The
# region defaults to the register file block with its channels, found from
# the macros of that master.
set tile [expr {round(2.16 * $dbu)}]
set layers {M2 M3 M4 M5 M6 M7}
set region {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
if {$region eq ""} {
  fail "no register file macro in the database"
}

# USE
# Each routed segment adds its length, tile by tile, on its layer. A
# tile's capacity on a layer is its tracks times the tile's length, less
# nothing for blockages, so a tile over a macro reads low where the macro
# blocks the lower layers.
array set used {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
    if {$horizontal} {
      set row [expr {(($y0 + $y1) / 2) / $tile}]
      for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
        set length [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
        if {$length > 0} {
          set key $layer,$column,$row
          set used($key) [expr {[info exists used($key)] ? $used($key) + $length : $length}]
        }
      }
    } else {
      set column [expr {(($x0 + $x1) / 2) / $tile}]
      for {set row [expr {$y0 / $tile}]} {$row <= $y1 / $tile} {incr row} {
        set length [expr {min($y1, ($row + 1) * $tile) - max($y0, $row * $tile)}]
        if {$length > 0} {
          set key $layer,$column,$row
          set used($key) [expr {[info exists used($key)] ? $used($key) + $length : $length}]
        }
      }
    }
  }
}

# SHARE OF TRACKS
# share($column,$row) holds the use of the tile's tracks over M2 to M7
# together, and per layer.
array set total {}
array set capacity_of {}
foreach layer $layers {
  set pitch [[$tech findLayer $layer] getPitch]
  set capacity_of($layer) [expr {double($tile) / $pitch * $tile}]
}
foreach key [array names used] {
  lassign [split $key ,] layer column row
  set share [expr {$used($key) / $capacity_of($layer)}]
  set layer_share($key) $share
  set tile_key $column,$row
  set total($tile_key) [expr {[info exists total($tile_key)] ? $total($tile_key) + $share : $share}]
}

proc tile_box {tile_key} {
  global tile dbu
  lassign [split $tile_key ,] column row
  return [format "(%.1f, %.1f) to (%.1f, %.1f)" [expr {$column * $tile / double($dbu)}] [expr {$row * $tile / double($dbu)}] \
    [expr {($column + 1) * $tile / double($dbu)}] [expr {($row + 1) * $tile / double($dbu)}]]
}

proc busiest {keys count} {
  global total layers layer_share
  set ranked [lsort -real -decreasing -index 1 [lmap key $keys {list $key [expr {$total($key) / [llength $layers]}]}]]
  set lines {}
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $entry key mean
    set per_layer {}
    foreach layer $layers {
      set layer_key $layer,$key
      lappend per_layer [format "%s %.0f%%" $layer [expr {100.0 * ([info exists layer_share($layer_key)] ? $layer_share($layer_key) : 0)}]]
    }
    lappend lines [format "%s: mean %.0f%% of M2 to M7 tracks, %s" [tile_box $key] [expr {100.0 * $mean}] [join $per_layer ", "]]
  }
  return $lines
}

lassign $region rx0 ry0 rx1 ry1
# The register file region takes its channels and one tile of margin.
set margin $tile
set inside {}
foreach key [array names total] {
  lassign [split $key ,] column row
  set cx [expr {($column + 0.5) * $tile}]
  set cy [expr {($row + 0.5) * $tile}]
  if {$cx >= $rx0 - $margin && $cx <= $rx1 + $margin && $cy >= $ry0 - $margin && $cy <= $ry1 + $margin} {
    lappend inside $key
  }
}
set report [file join $::env(CONGESTION_DIR) congestion.txt]
set stream [open $report w]
puts $stream "Tiles of [expr {$tile / double($dbu)}] um, routed signal wires of $::env(CONGESTION_DB)"
puts $stream "Busiest tiles of the die:"
foreach line [busiest [array names total] 5] {
  puts $stream "  $line"
}
puts $stream [format "Busiest tiles of the register file block (%.1f, %.1f) to (%.1f, %.1f) and its margin:" \
  [expr {$rx0 / double($dbu)}] [expr {$ry0 / double($dbu)}] [expr {$rx1 / double($dbu)}] [expr {$ry1 / double($dbu)}]]
foreach line [busiest $inside 5] {
  puts $stream "  $line"
}
close $stream
set stream [open $report]
puts -nonewline [read $stream]
close $stream
puts "CONGESTION DONE $report"

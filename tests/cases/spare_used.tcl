set block [ord::get_db_block]
source [file join [file dirname [info script]] dont_touch.tcl]

# rewire INSTANCE PIN NET ...
# The used gate stays without dont_touch, as after a real change.
proc rewire {gate args} {
  $gate setDoNotTouch 0
  set tie_nets {}
  foreach {pin net} $args {
    set old [[$gate findITerm $pin] getNet]
    if {$old ne "NULL"} {
      lappend tie_nets $old
    }
  }
  without_dont_touch [lsort -unique $tie_nets] {
    foreach {pin net} $args {
      set iterm [$gate findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FETCH QUEUE BITS
set data {}
foreach entry {0 1 2 3} {
  set flop [$block findInst [format {%su_frontend.u_queue.entry\[%d\].word\[19\]$_DFF_P_} $instance_prefix $entry]]
  if {$flop eq "NULL"} {
    error "spare_used: no flop of word 19 in fetch queue entry $entry"
  }
  dict set data $entry [list $flop [[$flop findITerm D] getNet]]
}
lassign [dict get $data 0] flop_0 data_0
lassign [dict get $data 1] flop_1 data_1
lassign [dict get $data 2] flop_2 data_2
lassign [dict get $data 3] flop_3 data_3

# SPARES BY QUERY
# The NAND and the NOR come from the cluster nearest entry 1, the tied NOR
# from the next cluster, the flop from the first cluster.
lassign [centre $flop_1] x y
set clusters {}
set nearest_cluster -1
set nearest 1e30
set buffer NULL
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_([0-9]+)_} $name -> cluster]} {
    if {$buffer eq "NULL" && [string match BUF* $master]} {
      set buffer $inst
    }
    continue
  }
  dict lappend clusters $cluster $inst
  lassign [centre $inst] spare_x spare_y
  set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set nearest_cluster $cluster
  }
}
if {$nearest_cluster < 0 || $buffer eq "NULL"} {
  error "spare_used: the layout holds no spare or no buffer"
}
proc pick {cluster master_prefix} {
  global clusters
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $cluster]] {
    if {[string match ${master_prefix}* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "spare_used: cluster $cluster has no ${master_prefix}"
}
set numbers [lsort -integer [dict keys $clusters]]
set next_cluster [lindex $numbers [expr {([lsearch $numbers $nearest_cluster] + 1) % [llength $numbers]}]]
set nand [pick $nearest_cluster NAND2x1]
set nor [pick $nearest_cluster NOR2x1]
set tied_nor [pick $next_cluster NOR2x1]
set flop [pick [lindex $numbers 0] SDFHx1]
set clock [[[lindex [dict get $data 0] 0] findITerm CLK] getNet]

# LIST OF USED SPARES
# The checks read SPARE_USED after the case, so the case points it at the
# filled list in its own folder.
set values [list <nand> [$nand getName] <nor> [$nor getName] <tied_nor> [$tied_nor getName] \
  <buffer> [$buffer getName] <absent> spare_[expr {[lindex $numbers end] + 1}]_invx2_0 \
  <flop> [$flop getName] <clock> [$clock getName] \
  <data_0> [$data_0 getName] <data_1> [$data_1 getName] <data_2> [$data_2 getName] <data_3> [$data_3 getName]]
set stream [open $::env(SPARE_USED)]
set text [string map $values [read $stream]]
close $stream
set folder [expr {[info exists ::env(SPARE_DIR)] ? $::env(SPARE_DIR) : $::env(FLOW_DIR)}]
set ::env(SPARE_USED) [file join $folder spare_used.tsv]
set stream [open $::env(SPARE_USED) w]
puts -nonewline $stream $text
close $stream

# NAND WIRED AS LISTED
set fix [odb::dbNet_create $block spare_case_fix]
rewire $nand A $data_1 B $data_0 Y $fix
set data_pin [$flop_1 findITerm D]
$data_pin disconnect
$data_pin connect $fix

# NOR WIRED TO ANOTHER NET THAN LISTED
set other [odb::dbNet_create $block spare_case_other]
rewire $nor A $data_0 B $data_2 Y $other
set data_pin [$flop_2 findITerm D]
$data_pin disconnect
$data_pin connect $other

puts "CASE wired [$nand getName]"
puts "CASE flop [$flop getName]"
foreach fault [list "[$nor getName]/B on [$data_2 getName], listed [$data_3 getName]" \
    "[$tied_nor getName] still on its ties" "[$flop getName] still on its ties" \
    "[$buffer getName] is not a spare" "[dict get $values <absent>] is not in the layout"] {
  puts "CASE expect $fault"
}

set block [ord::get_db_block]
source [file join [file dirname [info script]] dont_touch.tcl]

# rewire INSTANCE PIN NET ...
# The used gate stays without dont_touch, as after a real change.
proc rewire {instance args} {
  global block
  set gate [$block findInst $instance]
  if {$gate eq "NULL"} {
    error "spare_used: no $instance"
  }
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

# FETCH QUEUE BITS
# Word 19 of entries 0 to 3 sits beside cluster 12. The list names their
# data nets as they are in the release 1.2 base.
set data {}
foreach entry {0 1 2 3} expected {_41009_ _41345_ _40561_ _40337_} {
  set flop [$block findInst [format {u_frontend.u_queue.entry\[%d\].word\[19\]$_DFF_P_} $entry]]
  if {$flop eq "NULL"} {
    error "spare_used: no flop of word 19 in fetch queue entry $entry"
  }
  set net [[$flop findITerm D] getNet]
  if {[$net getName] ne $expected} {
    error "spare_used: entry $entry data net is [$net getName], not $expected"
  }
  dict set data $entry [list $flop $net]
}

# NAND WIRED AS LISTED
lassign [dict get $data 0] flop_0 data_0
lassign [dict get $data 1] flop_1 data_1
set fix [odb::dbNet_create $block spare_case_fix]
rewire spare_12_nand2x1_1 A $data_1 B $data_0 Y $fix
set data_pin [$flop_1 findITerm D]
$data_pin disconnect
$data_pin connect $fix

# NOR WIRED TO ANOTHER NET THAN LISTED
lassign [dict get $data 2] flop_2 data_2
set other [odb::dbNet_create $block spare_case_other]
rewire spare_12_nor2x1_0 A $data_0 B $data_2 Y $other
set data_pin [$flop_2 findITerm D]
$data_pin disconnect
$data_pin connect $other
puts "CASE spare_12_nand2x1_1 wired as listed, spare_12_nor2x1_0/B on [$data_2 getName]"

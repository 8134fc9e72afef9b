set block [ord::get_db_block]
source [file join [file dirname [info script]] dont_touch.tcl]

# FETCH QUEUE BITS
set entry_0 [$block findInst [string cat $instance_prefix {u_frontend.u_queue.entry\[0\].word\[19\]$_DFF_P_}]]
set entry_1 [$block findInst [string cat $instance_prefix {u_frontend.u_queue.entry\[1\].word\[19\]$_DFF_P_}]]
if {$entry_0 eq "NULL" || $entry_1 eq "NULL"} {
  error "spare_unlisted: no flop of word 19 in fetch queue entries 0 and 1"
}
set data_0 [[$entry_0 findITerm D] getNet]
set data_1 [[$entry_1 findITerm D] getNet]

# NEAREST SPARE XOR
set box [$entry_1 getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set gate NULL
set nearest 1e30
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]] && [string match XOR2x1* [[$inst getMaster] getName]]} {
    set spare_box [$inst getBBox]
    set distance [expr {hypot(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x, ([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set gate $inst
    }
  }
}
if {$gate eq "NULL"} {
  error "spare_unlisted: no spare XOR2"
}

# SPARE XOR WIRED IN WITHOUT A ROW IN THE LIST
set fix [odb::dbNet_create $block spare_case_fix]
set tie_nets [lsort -unique [list [[$gate findITerm A] getNet] [[$gate findITerm B] getNet]]]
without_dont_touch [concat [list $gate] $tie_nets] {
  foreach {pin net} [list A $data_1 B $data_0 Y $fix] {
    set iterm [$gate findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}
set data_pin [$entry_1 findITerm D]
$data_pin disconnect
$data_pin connect $fix
puts "CASE gate [$gate getName]"
puts "CASE net [$data_1 getName]"
puts "CASE [$gate getName] drives [$entry_1 getName]/D from [$data_1 getName] and [$data_0 getName], unlisted"

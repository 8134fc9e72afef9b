set block [ord::get_db_block]
source [file join [file dirname [info script]] dont_touch.tcl]

# FETCH QUEUE BIT
# Entry 1 of word 19 sits beside cluster 12. Its data net and that of entry 0
# are the ones that the used-spare case lists.
set entry_0 [$block findInst {u_frontend.u_queue.entry\[0\].word\[19\]$_DFF_P_}]
set entry_1 [$block findInst {u_frontend.u_queue.entry\[1\].word\[19\]$_DFF_P_}]
if {$entry_0 eq "NULL" || $entry_1 eq "NULL"} {
  error "spare_unlisted: no flop of word 19 in fetch queue entries 0 and 1"
}
set data_0 [[$entry_0 findITerm D] getNet]
set data_1 [[$entry_1 findITerm D] getNet]
if {[$data_0 getName] ne "_41009_" || [$data_1 getName] ne "_41345_"} {
  error "spare_unlisted: the data nets are [$data_0 getName] and [$data_1 getName], not those of the release 1.2 base"
}

# SPARE XOR WIRED IN WITHOUT A ROW IN THE LIST
set gate [$block findInst spare_12_xor2x1_0]
if {$gate eq "NULL"} {
  error "spare_unlisted: no spare_12_xor2x1_0"
}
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
puts "CASE spare_12_xor2x1_0 drives [$entry_1 getName]/D from [$data_1 getName] and [$data_0 getName], unlisted"

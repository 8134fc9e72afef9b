set block [ord::get_db_block]
source [file join [file dirname [info script]] dont_touch.tcl]

# MISSING GATE
set gate [$block findInst spare_12_nand2x1_0]
if {$gate eq "NULL"} {
  error "spare_missing: no spare_12_nand2x1_0 to delete"
}
without_dont_touch [list [$block findNet spare_12_low]] {
  $gate setDoNotTouch 0
  odb::dbInst_destroy $gate
}

# FLOP ON A FUNCTIONAL NET
# The data net of the first functional scan flop stands in for a fix that
# was wired up but left off the plan.
set functional_net NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set functional_net [[$inst findITerm D] getNet]
    break
  }
}
if {$functional_net eq "NULL"} {
  error "spare_missing: no functional scan flop with a data net"
}
set data_pin [[$block findInst spare_5_sdfhx1_0] findITerm D]
without_dont_touch [list [$block findNet spare_5_low]] {
  $data_pin disconnect
  $data_pin connect $functional_net
}
puts "CASE spare_12_nand2x1_0 deleted, spare_5_sdfhx1_0/D moved to [$functional_net getName]"

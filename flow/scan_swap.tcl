source [file join [file dirname [info script]] common.tcl]

read_stage_input
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

# SWAP
# SDFH has the pins of DFFHQN plus SE and SI, and the same QN polarity. The
# database swaps only masters with equal pin counts, so each flop is made
# anew under its own name. SI takes the flop's own QN until the chains are
# stitched after placement, so that no scan input floats in the meantime.
set swapped 0
set left_over {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {[string match DFF* $master_name]} {
      lappend left_over "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    lappend left_over "[$inst getName] ($master_name)"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "SCAN $swapped flops swapped to SDFH"
if {[llength $left_over] > 0} {
  error "scan swap: [llength $left_over] flops have no scan twin: [lrange $left_over 0 19]"
}

connect_supplies

write_stage_output

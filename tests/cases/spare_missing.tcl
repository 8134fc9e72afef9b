set block [ord::get_db_block]
source [file join [file dirname [info script]] dont_touch.tcl]

# FIRST SPARE OF A KIND
# Clusters are searched in number order, and a cluster's cells in name order.
proc first_spare {master_prefix {skip_cluster -1}} {
  global block
  set best {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_} $name -> cluster] || $cluster == $skip_cluster ||
        ![string match ${master_prefix}* [[$inst getMaster] getName]]} {
      continue
    }
    lappend best [list $cluster $name $inst]
  }
  if {$best eq ""} {
    error "spare case: no spare ${master_prefix}* outside cluster $skip_cluster"
  }
  return [lindex [lsort -integer -index 0 [lsort -index 1 $best]] 0]
}

# MISSING GATE
lassign [first_spare NAND2x1] gate_cluster gate_name gate
without_dont_touch [list [$block findNet spare_${gate_cluster}_low]] {
  $gate setDoNotTouch 0
  odb::dbInst_destroy $gate
}

# FLOP ON A FUNCTIONAL NET
# The data net of the first functional scan flop stands in for a fix that
# was wired up but left off the plan. The flop comes from another cluster.
set functional_net NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set functional_net [[$inst findITerm D] getNet]
    break
  }
}
if {$functional_net eq "NULL"} {
  error "spare case: no functional scan flop with a data net"
}
lassign [first_spare SDFHx1 $gate_cluster] flop_cluster flop_name flop
set data_pin [$flop findITerm D]
without_dont_touch [list [$block findNet spare_${flop_cluster}_low]] {
  $data_pin disconnect
  $data_pin connect $functional_net
}
puts "CASE gate $gate_name"
puts "CASE flop $flop_name"
puts "CASE $gate_name deleted, $flop_name/D moved to [$functional_net getName]"

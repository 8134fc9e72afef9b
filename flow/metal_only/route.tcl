set corners slow
source [file join [file dirname [info script]] .. common.tcl]
source $::env(ECO_ROUTE_HOOKS)

# Every net but the changed ones is held as special wiring, so the router
# routes the changed nets alone and moves no other wire.
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend nets [$net getName]
  }
}
puts "ROUTE [llength $nets] nets to route"

# Every changed net keeps to the layers that the patch may change (ECO_LAYERS,
# a range from M2), but for a net that kept wires above that range, whose
# wires stay as they are and take a branch up to their own top layer.
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {^M(\d+)-M(\d+)$} $::env(ECO_LAYERS) -> lowest highest
set stream [open $::env(ECO_TOPS)]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name top
  set limit $highest
  if {[regexp {^M(\d+)$} $top -> level] && $level > $highest} {
    set limit $level
    puts "ROUTE $name keeps wires up to $top"
  }
  keep_net_layers $name M$lowest-M$limit
}
close $stream

set congestion [file join $flow_dir eco_congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -verbose
if {[file exists $congestion]} {
  error "route: global route overflow, see $congestion"
}

set drc_report [file join $flow_dir eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set stream [open $drc_report]
set violations [regexp -all -nocase {violation type} [read $stream]]
close $stream
puts "ROUTE $violations router violations left"
if {$violations > 0} {
  error "route: $violations violations left, see $drc_report"
}
set faults [wiring_faults]
if {$faults > 0} {
  error "route: $faults wiring faults on the changed nets"
}

write_def $::env(ECO_ROUTED_DEF)

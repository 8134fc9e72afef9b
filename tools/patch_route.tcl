# Hooks of the router's own commands for flow/metal_only/route.tcl.

# keep_net_layers NET RANGE: the routers keep NET within RANGE (M2-M4) where they can
proc keep_net_layers {net range} {
  set_net_routing -layers $range [get_nets $net]
}

# wiring_faults: opens, dead ends and rings left in the routed wires
proc wiring_faults {} {
  return [check_wiring]
}

# ============================================================================
# route_detail.tcl : routing layers of the global and the detailed router
# ============================================================================

# Signals, and the leaf nets below the clock gates, route on met1 to met4.
# Every incremental global route (antenna repair, repair on the routed
# database) keeps to that range.
proc routing_layers_global {} {
  set_routing_layers -signal met1-met4 -clock met1-met4
}

# The detailed router takes its layers from the signal range alone and stops
# at a guide above it (DRT-0155), so for it the range reaches met5, where the
# trunks' guides lie. Signal guides stop at met4 (signal_guides.tcl), and
# the router keeps to its guides.
proc routing_layers_detailed {} {
  set_routing_layers -signal met1-met5 -clock met4-met5
}

routing_layers_detailed

# ============================================================================
# route_detail.tcl : routing layers of the detailed router
# ============================================================================

# The detailed router takes its layers from the signal range alone and stops
# at a guide above it (DRT-0155), so the range reaches met5 for the trunks.
# Signal guides stop at met4, and the router keeps to its guides.
set_routing_layers -signal met1-met5 -clock met4-met5


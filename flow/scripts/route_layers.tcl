# ============================================================================
# route_layers.tcl : routing layers and capacity before global routing
# ============================================================================

source [file dirname [info script]]/padding.tcl

# ---------------------------------------------------------------- layers

# Signals, and the leaf nets below the clock gates, stay on met1 to met4.
# The router takes every clock net that drives no register (the trunk from
# the ports through the root gates to the enable gates) as a clock net of
# its own range, met4 and met5.
set_routing_layers -signal met1-met4 -clock met4-met5

# ---------------------------------------------------------------- capacity

# Met1 carries the rails and most pin access, and met2 the vertical pin
# escapes, so both are derated more than the upper layers.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

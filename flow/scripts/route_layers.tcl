# ============================================================================
# route_layers.tcl : routing layers and capacity before global routing
# ============================================================================

source [file dirname [info script]]/padding.tcl

# ---------------------------------------------------------------- layers

# Global routing uses met1 to met4 alone. With met5 in its clock range it
# also put signal nets on met5 across the SRAMs (1,710 nets with met5 guides
# on the grt database of this flow, none with met5 left out), and those
# crossings then met the trunks on met5 in detailed routing. The trunk nets
# get their met4 and met5 guides afterwards (clock_guides.tcl).
set_routing_layers -signal met1-met4 -clock met1-met4

# ---------------------------------------------------------------- capacity

# Met1 carries the rails and most pin access, and met2 the vertical pin
# escapes, so both are derated more than the upper layers.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

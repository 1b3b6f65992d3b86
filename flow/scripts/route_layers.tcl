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

# ---------------------------------------------------------------- macro edges

# A routing cell that a macro enters has no vertical capacity left, so the
# cells that stand in such a routing cell beside the macro's inner edge
# cannot be reached from above or below (6 cells overflowed over the south
# lane macros). A placement blockage covers that part of the routing cell
# while the repairs of this stage legalize, and the cells standing there move
# out. The fixed taps stay, which check_placement rejects under a blockage,
# so the blockages go again after global routing.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set gcell  [expr {round(6.9 * $dbu)}]
set origin $::env(NSD_GCELL_ORIGIN)
set core   [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set low  [$box yMax]
    set high [expr {$origin + int(ceil(double($low - $origin) / $gcell)) * $gcell}]
  } else {
    set high [$box yMin]
    set low  [expr {$origin + int(floor(double($high - $origin) / $gcell)) * $gcell}]
  }
  if {$high > $low} {
    set blockage [odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $high]
    incr blocked
  }
}
utl::report "route layers: $blocked placement blockages beside macro edges"
detailed_placement

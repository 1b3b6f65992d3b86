# ============================================================================
# route_repair.tcl : antennas, macro edge blockages and supplies after global routing
# ============================================================================

# The run-time SRAM LEFs carry antenna gate areas, so nets into the macros
# are repaired here too. The margin covers the difference between the
# router's estimate and the drawn wires. The overflow left at the north
# macros' pins is allowed here as in global routing (GRT-0232 without it).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion

# ---------------------------------------------------------------- macro edge blockages

# The placement blockages that route_layers.tcl set beside the macros' inner
# edges have served their purpose, and the taps beneath them would fail the
# placement check.
set block [ord::get_db_block]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set beside {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach edge $edges {
    lassign $edge x0 x1 y0 y1
    if {[$box xMin] == $x0 && [$box xMax] == $x1 && ([$box yMin] == $y1 || [$box yMax] == $y0)} {
      lappend beside $blockage
      break
    }
  }
}
foreach blockage $beside {
  odb::dbBlockage_destroy $blockage
}
utl::report "route repair: [llength $beside] macro edge blockages removed"

# Diodes are legalized without the padding (16 padded cells were touched),
# so the cells are legalized again with it and their nets rerouted.
global_route -start_incremental -allow_congestion
source [file dirname [info script]]/padding.tcl
detailed_placement
global_route -end_incremental -allow_congestion

global_connect
check_placement -verbose

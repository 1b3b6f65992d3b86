# ============================================================================
# route_antennas.tcl : antenna repair after detailed routing
# ============================================================================

# The repair runs with the detailed router's layer range. With met4 as the
# top layer, a repair on a routed database with met5 wires left diagonal
# wires that stopped the detailed router (DRT-1010).
set hooks [file dirname [info script]]
if {[info commands routing_layers_global] eq ""} {
  utl::error FLW 963 "antennas: route_detail.tcl, which gives the routing layers, is not loaded"
}
if {![info exists ::all_args]} {
  utl::error FLW 960 "antennas: the detailed router's arguments (all_args) are not set"
}

# Nets that still break an antenna rule on their drawn wires get diodes and
# are routed again, up to three rounds. The met5 signal guides of their new
# global route move to met3.
#
# repair_antennas places its diodes without the padding of the cells beside
# them (65 sites in signoff_04). Every other cell is therefore locked and the
# diodes alone are legalized again with the padding, inside an incremental
# global route that reroutes the nets of the diodes that moved.
proc legalize_diodes {existing} {
  set block [ord::get_db_block]
  set locked {}
  set diodes 0
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr diodes
    }
  }
  # The incremental route takes the detailed router's range, met5 included.
  # With met4 as the top layer the global router stopped in the route of
  # place_13 on an index assertion in removeWireUsage, which takes the
  # drawn wires of each rerouted net layer by layer over the range; met5
  # wires (those of the trunk nets) lie outside a met4 range. Trunk nets
  # keep met4 and met5 by the clock range, and the met5 guides of other
  # nets move to met3 (signal_guides.tcl) before each detailed route.
  routing_layers_detailed
  global_route -start_incremental
  set failed [catch {detailed_placement} message]
  global_route -end_incremental
  routing_layers_detailed
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # A diode that cannot be legalized keeps the repair's position, and the
  # padding check reports it, so that the routed database is still written.
  if {$failed} {
    utl::warn FLW 964 "antennas: $diodes new diodes not legalized with the padding ($message)"
  } else {
    utl::report "antennas: $diodes new diodes legalized with the padding"
  }
}

# The database before the rounds, so that a stop in them does not cost the
# route before it (the results folder's antennas_start.odb). Outside the
# flow's stages, as in the diode legalization test, there is no folder.
if {[info exists ::env(RESULTS_DIR)]} {
  write_db $::env(RESULTS_DIR)/antennas_start.odb
}

set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [check_antennas]
  utl::report "antennas: round $round, $violations nets break a rule"
  if {!$violations} break
  source $hooks/padding.tcl
  set existing {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set existing [$inst getName] 1
  }
  repair_antennas
  legalize_diodes $existing
  source $hooks/signal_guides.tcl
  detailed_route {*}$::all_args
}

# ============================================================================
# route_antennas.tcl : antenna repair after detailed routing
# ============================================================================

# The repair runs with the detailed router's layer range. With met4 as the
# top layer, a repair on a routed database with met5 wires left diagonal
# wires that stopped the detailed router (DRT-1010).
set hooks [file dirname [info script]]
if {![info exists ::all_args]} {
  utl::error FLW 960 "antennas: the detailed router's arguments (all_args) are not set"
}

# Nets that still break an antenna rule on their drawn wires get diodes,
# placed with the padding of their neighbours, and are routed again, up to
# three rounds. The met5 signal guides of their new global route move to met3.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [check_antennas]
  utl::report "antennas: round $round, $violations nets break a rule"
  if {!$violations} break
  source $hooks/padding.tcl
  repair_antennas
  source $hooks/signal_guides.tcl
  detailed_route {*}$::all_args
}

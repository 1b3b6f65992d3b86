# ============================================================================
# backend.mk : clock tree, routing and finishing settings of guarana_nsd
# ============================================================================

# ---------------------------------------------------------------- clock tree

# The tree is built by clock_tree.tcl in place of the stock stage. It
# stitches the scan chains, builds the trunks, gate clones and leaf clusters,
# and repairs with the constraints read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.1
# Repair keeps a fifth below the slew and capacitance limits, which the
# routed wires and the diodes then use up.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ---------------------------------------------------------------- routing

export PRE_GLOBAL_ROUTE_TCL  = $(NSD_FLOW)/route_layers.tcl

# Global routing is the stage script global_route.tcl, on 6.9 um routing
# cells from the origin, which the floorplan places the SRAMs against.
export POST_GLOBAL_ROUTE_TCL = $(NSD_FLOW)/route_repair.tcl

# The trunks' guides reach met5, above the signal layers of the database.
export PRE_DETAIL_ROUTE_TCL  = $(NSD_FLOW)/route_detail.tcl
# The router stops after 40 iterations. Runs that had not converged by then
# went on at 5 to 13 minutes an iteration without progress.
export DETAILED_ROUTE_ARGS   = -or_seed 1 -verbose 1 -drc_report_iter_step 5 -droute_end_iter 40
# The flow's own antenna rounds are skipped, because they would route the
# repaired nets globally with the detailed router's layer range. Antennas that
# the routed wires still break get diodes and a reroute in route_antennas.tcl,
# up to three rounds.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(NSD_FLOW)/route_antennas.tcl

# ============================================================================
# backend.mk : clock tree, routing and finishing settings of guarana_nsd
# ============================================================================

# ---------------------------------------------------------------- clock tree

# The tree is built by the stage script clock_tree.tcl in place of the stock
# stage: scan stitching, the trunks, gate clones and leaf clusters, then
# repair with the constraints read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05

# ---------------------------------------------------------------- routing

export PRE_GLOBAL_ROUTE_TCL  = $(NSD_FLOW)/route_layers.tcl

# Global routing is the stage script global_route.tcl. Its routing cells are
# 6.9 um square, and this origin puts a cell edge 0.76 um below the top edge
# of the north macros, whose read-port pins lie along it.
export NSD_GCELL_ORIGIN      = 6600
export POST_GLOBAL_ROUTE_TCL = $(NSD_FLOW)/route_repair.tcl

# The trunks' guides reach met5, above the signal layers of the database.
export PRE_DETAIL_ROUTE_TCL  = $(NSD_FLOW)/route_detail.tcl
export DETAILED_ROUTE_ARGS   = -or_seed 1 -verbose 1 -drc_report_iter_step 5
# The flow's antenna repair after detailed routing refuses the overflow at
# the north macros' pins, so antennas are repaired at global routing only.
export MAX_REPAIR_ANTENNAS_ITER_DRT =

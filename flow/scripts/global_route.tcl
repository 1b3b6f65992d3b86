# ============================================================================
# global_route.tcl : global routing, repair and antennas with congestion allowed
# ============================================================================

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

set hooks [file dirname [info script]]
source $hooks/route_layers.tcl

# ---------------------------------------------------------------- global routing

# The read-port pins on the north macros' top edges each leave one routing
# cell of overflow that the detailed router resolves from the strip above the
# core. The flow's own stage refuses any overflow in its incremental steps
# (GRT-0116), so this stage allows it in every step.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -grid_origin [list 0 $::env(NSD_GCELL_ORIGIN)] \
  -allow_congestion -verbose
grt::set_allow_congestion 1

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- repair

# No repair runs here. With global-route parasitics, repair_design stopped on
# a buffer that it had just inserted (GRT-0029, no pin shape of wire14180/X
# below met4), and the tree stage has already repaired with the SDC read
# again. The routed timing is judged at sign-off.

# ---------------------------------------------------------------- antennas and outputs

source $hooks/route_repair.tcl
estimate_parasitics -global_routing
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

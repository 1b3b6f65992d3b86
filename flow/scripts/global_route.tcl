# ============================================================================
# global_route.tcl : global routing, repair and antennas
# ============================================================================

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

set hooks [file dirname [info script]]

# Repair chooses from the platform's cells less its dont-use list, which
# holds the probe cells whose pins lie on every metal (GRT-0029 without it).
set_dont_use $::env(DONT_USE_CELLS)
source $hooks/route_layers.tcl

# ---------------------------------------------------------------- global routing

# No overflow is allowed in any step, so the stage stops on congestion. The
# global router takes the pins at the detailed router's access points
# (pin_access). Without them, the first route of this stage on 40751f4 left
# one overflow on met2, at an addr1 pin of a south context SRAM whose routing
# cell the SRAM covers to 5.27 of 6.9 um. With them and 30 overflow rounds
# the same overflow stayed, so the first route has 100 rounds, as the route
# before the antenna repair has.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 100 -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- repair

# Slew, capacitance and fanout first, then setup and hold, each inside an
# incremental routing step that reroutes the nets that repair and
# legalization touched. The tree's cells keep their dont_touch from the clock
# tree stage.
global_route -start_incremental
repair_design_helper
source $hooks/padding.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

# Setup and hold repair resize cells and swap pins only. With the access
# points loaded, a move that adds an instance and an undo that removes it
# again stopped repair_timing in place_10 (DRT-9419: the instance was
# missing in the detailed router's instance set). Buffering, cloning and
# buffer removal are left to the repair on the routed database.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -skip_buffering -skip_gate_cloning -skip_buffer_removal
source $hooks/padding.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- antennas and outputs

# The block is routed again in full before the antenna repair, with 100
# overflow rounds. The incremental routes of the repair steps leave the
# router's edge usage inconsistent, and the first antenna round then stopped
# on an edge whose usage wrapped below zero (GRT-0228, usage 65535), with and
# without jumpers. With 30 rounds, the route after repair on met1 to met4
# ended with 2 overflowing edges.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_antennas.rpt \
  -congestion_iterations 100 -verbose
source $hooks/route_repair.tcl

estimate_parasitics -global_routing
report_metrics 5 "global route"

# ---------------------------------------------------------------- trunk guides

# The trunk nets get their own guides on met4 and met5, written with the
# database. The guide file and the parasitics above come from the global
# router's routes.
write_guides $::env(RESULTS_DIR)/route.guide
source $hooks/clock_guides.tcl
source $hooks/signal_guides.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

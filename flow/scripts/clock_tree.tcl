# ============================================================================
# clock_tree.tcl : scan chains, clock trunks and repair after the tree
# ============================================================================

utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc

set hooks [file dirname [info script]]
source $hooks/padding.tcl

# Repair chooses from the platform's cells less its dont-use list
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------- scan chains

source $hooks/scan_stitch.tcl

# ---------------------------------------------------------------- clock trunks and leaf trees

source $hooks/clock_leaf.tcl
source $hooks/clock_trunk.tcl

# The trunks are routed on met4 and met5, not on the platform's clock layer
set_wire_rc -clock -layer met4
set ::clock_tree_built 1
read_sdc $::env(NSD_SDC)
set_propagated_clock [all_clocks]
source $hooks/clock_balance.tcl

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $hooks/padding.tcl
detailed_placement
source $hooks/global_connect.tcl
check_placement -verbose

# ---------------------------------------------------------------- constraints on the built tree

# Port budgets count from the tree's mean arrival, so the SDC is read again,
# which also restores the derates that balancing set aside. The flow leaves
# scan_en and test_mode free, so that repair also sees the shift paths
# between neighbouring flops and mends their hold.
estimate_parasitics -placement
read_sdc $::env(NSD_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clock clk -digits 3
report_clock_latency -clock hclk -digits 3
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair

# The tree's buffers keep their size in every later repair, so that repair
# does not move the balanced arrivals. The gates stay free, since a
# dont_touch load stops buffering of their enable nets (RSZ-3006).
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_leaf_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::report "clock tree: $kept cells kept from repair"

# Gate clones stand by their registers, far from the logic that drives their
# enables, so the enable and test-enable nets are buffered first.
repair_design_helper
repair_timing_helper
source $hooks/padding.tcl
detailed_placement
source $hooks/global_connect.tcl
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -clock clk -scene slow -digits 3
report_clock_latency -clock clk -scene fast -digits 3
report_tns
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc

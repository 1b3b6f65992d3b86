# ============================================================================
# post_cts.tcl : constraints on the built tree, then repair
# ============================================================================

# Port budgets count from the tree's mean arrival, so the SDC is read again
# now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(NSD_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement

# ============================================================================
# place_repair.tcl : setup repair before detailed placement
# ============================================================================

# The stock place stage repairs only slew, capacitance and fanout. Setup is
# repaired here at both corners, and the detailed placer then legalizes the
# new and resized cells with their padding.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect

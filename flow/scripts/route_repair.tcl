# ============================================================================
# route_repair.tcl : antennas and supplies after global routing
# ============================================================================

# The run-time SRAM LEFs carry antenna gate areas, so nets into the macros
# are repaired here too. The margin covers the difference between the
# router's estimate and the drawn wires.
repair_antennas -iterations 5 -ratio_margin 30

# ---------------------------------------------------------------- legalization

# Diodes are legalized without the padding, so the cells are legalized again
# with it and their nets rerouted.
global_route -start_incremental
source [file dirname [info script]]/padding.tcl
detailed_placement
global_route -end_incremental

global_connect
check_placement -verbose

# ============================================================================
# route_repair.tcl : antennas and supplies after global routing
# ============================================================================

# ---------------------------------------------------------------- antennas

# The run-time SRAM LEFs carry antenna gate areas, so nets into the macros
# are repaired here too. The margin covers the difference between the
# router's estimate and the drawn wires. Jumpers are left out, because with
# them the first round on this design (509 jumpers, 4,463 diodes) stopped the
# incremental route on a routing edge whose usage wrapped below zero
# (GRT-0228, usage 65535).
repair_antennas -diode_only -iterations 5 -ratio_margin 30

# ---------------------------------------------------------------- legalization

# Diodes are legalized without the padding, so the cells are legalized again
# with it and their nets rerouted.
global_route -start_incremental
source [file dirname [info script]]/padding.tcl
detailed_placement
global_route -end_incremental

global_connect
check_placement -verbose

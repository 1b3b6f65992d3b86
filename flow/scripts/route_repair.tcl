# ============================================================================
# route_repair.tcl : antennas and supplies after global routing
# ============================================================================

# The run-time SRAM LEFs carry antenna gate areas, so nets into the macros
# are repaired here too. The margin covers the difference between the
# router's estimate and the drawn wires.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

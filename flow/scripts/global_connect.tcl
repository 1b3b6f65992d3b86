# ============================================================================
# global_connect.tcl : supply pins of cells added by the step
# ============================================================================

# Buffers and resized cells from placement and repair come without supply
# connections. The rules that pdn.tcl stored in the database connect them.
global_connect

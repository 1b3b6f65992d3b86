# ============================================================================
# hold_cells.tcl : the cell that a hold miss takes in front of its endpoint
# ============================================================================
#
# Sourced by the repair and fix stages on the routed database. Each entry is
# a cell, its hold gain at ff_n40C_1v95 and its setup cost at ss_100C_1v60,
# in ns, in front of one register data pin. The gains of buf_1,
# clkdlybuf4s25_1 and dlygate4sd3_1 were measured in front of a scan data
# pin of release_03; their costs are the delays that signoff_14's
# parasitics gave the cells that its repair and fix stages had put in
# (buf_1 0.17 to 0.21 ns, clkdlybuf4s25_1 0.47 to 0.51 ns, dlygate4sd3_1
# 1.20 to 1.24 ns, against gains of 0.05, 0.15 to 0.16 and 0.36 ns at ff).
# The entries of clkdlybuf4s15_1 and clkdlybuf4s50_1 are the kit's Liberty
# delays of the bare cell (input slew 0.1 ns, load 6 fF): their ff delay
# less 0.04 ns, the difference that the measured cells show, and their ss
# delay. dlygate4sd1_1 is left out: signoff_14 gave it 0.50 to 0.56 ns at
# ss for 0.12 ns at ff, more cost for less gain than clkdlybuf4s25_1.
set ::hold_cells {
  sky130_fd_sc_hd__buf_1           0.045 0.21
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.100 0.39
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.152 0.52
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.280 0.85
  sky130_fd_sc_hd__dlygate4sd3_1   0.351 1.22
}

# The cell for a hold miss of $need ns (the gain wanted) at an endpoint that
# can give $allowed ns of setup: the cheapest cell that covers the miss
# within that cost, or else the one with the largest gain within it, which
# mends part of the miss. Returns {cell gain cost whole}, with whole 1 when
# the cell covers the miss, or an empty list when no cell fits.
proc hold_cell_choice {need allowed} {
  set partial {}
  foreach {cell gain cost} $::hold_cells {
    if {$cost > $allowed} break
    if {$gain >= $need} {
      return [list $cell $gain $cost 1]
    }
    set partial [list $cell $gain $cost 0]
  }
  return $partial
}

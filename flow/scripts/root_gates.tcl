# ============================================================================
# root_gates.tcl : root clock gates fixed at the block centre
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- root gates

# The root gates are the nsd_clock_gate cells of the RTL. The enable gates
# that synthesis adds behind them are named enable_gate_*.
set gates {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  if {[string match *enable_gate_* [$inst getName]]} continue
  lappend gates $inst
}
if {![llength $gates]} {
  utl::error FLW 921 "root gates: no nsd_clock_gate cell found"
}

# ---------------------------------------------------------------- centre row

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row "NULL"
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] &&
      [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
    set row $candidate
    break
  }
}
if {$row eq "NULL"} {
  utl::error FLW 922 "root gates: no row at the core centre"
}
set site_width [[$row getSite] getWidth]
set row_box    [$row getBBox]

proc site_free {block x0 y0 x1 y1} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------- placement

# Side by side from the centre, four sites apart, on free sites of the row
set total 0
foreach inst $gates {
  incr total [expr {[[$inst getMaster] getWidth] + 4 * $site_width}]
}
set x [expr {$centre_x - $total / 2}]
set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
set y [$row_box yMin]
set named {}
foreach inst $gates {
  dict set named [$inst getName] $inst
}
foreach name [lsort -dictionary [dict keys $named]] {
  set inst [dict get $named $name]
  set width [[$inst getMaster] getWidth]
  while {![site_free $block [expr {$x - $site_width}] $y [expr {$x + $width + $site_width}] [$row_box yMax]]} {
    incr x $site_width
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::report [format "root gates: %s at (%.2f, %.2f)" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr x [expr {$width + 4 * $site_width}]
}

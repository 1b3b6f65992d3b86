# ============================================================================
# reserved_tracks.tcl : routing blockages on the chip's met4 tracks
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set met4  [[[ord::get_db] getTech] findLayer met4]

# ---------------------------------------------------------------- macro spans

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# ---------------------------------------------------------------- blockages

# Every fifth met4 track (x = 0.46 + 4.6 i um) belongs to the chip. Each one
# is blocked from the south to the north die edge, except over the SRAMs,
# with a blockage as wide as a minimum met4 wire.
set origin    [expr {round(0.46 * $dbu)}]
set period    [expr {round(4.6 * $dbu)}]
set half      [expr {[$met4 getWidth] / 2}]
set count     0
for {set x $origin} {$x + $half <= [$die xMax]} {incr x $period} {
  set spans {}
  foreach box $macros {
    if {[$box xMin] < $x + $half && $x - $half < [$box xMax]} {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $y} {
      odb::dbObstruction_create $block $met4 [expr {$x - $half}] $y [expr {$x + $half}] $low
      incr count
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $met4 [expr {$x - $half}] $y [expr {$x + $half}] [$die yMax]
    incr count
  }
}
utl::report "reserved tracks: $count met4 blockages"

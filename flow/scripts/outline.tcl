# ============================================================================
# outline.tcl : die and core of the frozen outline
# ============================================================================

# ---------------------------------------------------------------- areas

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(NSD_UTILIZATION) / 100.0}]

# ---------------------------------------------------------------- grid

set site_width 0.46
set row_height 2.72
set margin     10.0

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# ---------------------------------------------------------------- outline

# The die was fixed at RTL freeze from the synthesized area then, at the
# target utilization and aspect. The core is inset by the margin on the row
# and site grids.
set die_width   $::env(NSD_DIE_WIDTH)
set die_height  $::env(NSD_DIE_HEIGHT)
set core_y0     [snap $margin $row_height]
set rows        [expr {int(($die_height - 2.0 * $core_y0) / $row_height + 1e-6)}]
set core_height [expr {$rows * $row_height}]
set core_width  [snap [expr {$die_width - 2.0 * $core_y0}] $site_width]
set core_x0     [snap [expr {($die_width - $core_width) / 2.0}] $site_width]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

utl::report [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%% (target %.0f%%)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $utilization}]]
utl::report "outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"

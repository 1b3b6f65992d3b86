# ============================================================================
# check_utilization.tcl : cell and macro utilization of the core
# ============================================================================

source [file join [file dirname [info script]] layout_rules.tcl]

# ---------------------------------------------------------------- limits

set target    46.0
set tolerance 0.5
set limit     70.0

proc report_area {stage path cells taps macros core {note ""}} {
  set percent [expr {100.0 * ($cells + $taps + $macros) / $core}]
  puts [format "utilization: %-10s %-16s cells %9.0f  taps %7.0f  macros %9.0f  core %9.0f um2  %6.2f %%%s" \
    $stage [file tail $path] $cells $taps $macros $core $percent $note]
  return $percent
}

run_check utilization {
  set failures {}
  puts "utilization: standard cells, taps and macros over the core area, antenna diodes counted"
  puts "utilization: fill (LEF class CORE SPACER) and decap cells (*__decap_*, *__lpflow_decap*) left out"

  # ---------------------------------------------------------------- floorplan

  # The judged figure is the one that the outline is derived from, which
  # counts the synthesized standard cells and the macros over the floorplan's
  # core. The figure with the floorplan's taps, and that of the floorplan
  # database itself, which holds the scan flops and root gates, are shown
  # only.
  set floorplan_path [env NSD_FLOORPLAN_DB]
  set synth_path     [env NSD_SYNTH_DB]
  set floorplan [read_block $floorplan_path]
  set core [core_area $floorplan]
  if {$core <= 0.0} {
    error "$floorplan_path has no core area"
  }
  lassign [cell_area $floorplan] own_cells own_macros left taps
  if {![dict get $left tap]} {
    error "$floorplan_path holds no tap cells"
  }
  set synth [read_block $synth_path]
  lassign [cell_area $synth] cells macros
  if {$cells <= 0.0 || $macros <= 0.0} {
    error "$synth_path holds no standard cells or no macros"
  }
  set percent [report_area floorplan $synth_path $cells 0.0 $macros $core "  as the outline is derived"]
  report_area taps $synth_path $cells $taps $macros $core \
    [format "  with the %d taps of %s, not judged" [dict get $left tap] [file tail $floorplan_path]]
  report_area database $floorplan_path $own_cells $taps $own_macros $core "  not judged"
  if {abs($percent - $target) > $tolerance} {
    lappend failures [format "%.2f%% at the floorplan, target %.0f%% within %.1f points" \
      $percent $target $tolerance]
  }
  odb::dbDatabase_destroy [$synth getDb]
  odb::dbDatabase_destroy [$floorplan getDb]

  # ---------------------------------------------------------------- end

  set final_path [env NSD_FINAL_DB]
  set final [read_block $final_path]
  lassign [cell_area $final] cells macros left taps
  if {$cells <= 0.0 || $macros <= 0.0} {
    error "$final_path holds no standard cells or no macros"
  }
  set percent [report_area end $final_path $cells $taps $macros [core_area $final] \
    [format "  (left out: %d fill, %d decap)" [dict get $left fill] [dict get $left decap]]]
  if {$percent > $limit} {
    lappend failures [format "%.2f%% at the end, above the %.0f%% limit" $percent $limit]
  }

  verdict utilization $failures
}

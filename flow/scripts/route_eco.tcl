# ============================================================================
# route_eco.tcl : timing and electrical repair on the routed database
# ============================================================================

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set hooks [file dirname [info script]]

# Repair chooses from the platform's cells less its dont-use list, which
# holds the probe cells whose pins lie on every metal (GRT-0029 without it).
set_dont_use $::env(DONT_USE_CELLS)
source $hooks/route_detail.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco.spef
  read_spef $::env(RESULTS_DIR)/5_eco.spef
}

set_propagated_clock [all_clocks]
extract
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# ---------------------------------------------------------------- repair

# Every cell that repair does not touch stays where it is: it is locked
# around legalization, so that only new and resized cells move.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

routing_layers_global
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup_margin 0.05 -hold_margin 0.03 -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
utl::report "eco: [llength $changed] new or resized cells"

source $hooks/padding.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "eco: [dict size $nets] nets rerouted"
global_route -end_incremental
source $hooks/signal_guides.tcl
routing_layers_detailed

# Wires that hold an extended point are routed again from their guides.
# A new session of the detailed router joins the start of the path before
# such a point to the point itself and stops on the diagonal (DRT-1010).
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      odb::dbWire_destroy $wire
      incr extended
      break
    }
  }
}
utl::report "eco: $extended nets with extended points rerouted"

# Nets that keep their wires lose their guides. The detailed router routes
# every net that has guides again from its track assignment, on top of the
# wires already drawn (782,989 violations in the first iteration).
set kept 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  } elseif {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
utl::report "eco: $kept nets keep their wires"
if {[llength $open] > 0} {
  utl::error FLW 961 "eco: [llength $open] nets have neither wires nor guides, e.g. [lrange $open 0 4]"
}

# ---------------------------------------------------------------- routing

# One round of antenna repair follows, since each detailed route of the
# whole block takes about a quarter of an hour.
if {[llength $changed] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed 1 -verbose 1
  if {[check_antennas]} {
    repair_antennas
    source $hooks/signal_guides.tcl
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed 1 -verbose 1
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc

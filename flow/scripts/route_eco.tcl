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

# Hold endpoints that repair_timing leaves (RSZ-0064) get a delay cell in
# front of the endpoint pin. In eco_05 these were the scan data inputs of
# the first flops of a chain, at -0.04 to -0.07 ns.
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max 0.01 -group_path_count 50 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  utl::report [format "eco: delay cell before %s (hold slack %.3f ns)" $pin [get_property $path slack]]
  incr mended
}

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

# Every signal net is routed again from its guides, and the changed nets
# get new guides. A new session of the detailed router reroutes every net
# anyway: on the drawn wires of signoff_02 its first iteration left 784,977
# violations, with guides kept only for the changed nets, and stopped on
# nets that hold an extended wire point (DRT-1010).
global_route -end_incremental
source $hooks/signal_guides.tcl
routing_layers_detailed

set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  utl::error FLW 961 "eco: [llength $open] nets have no guides, e.g. [lrange $open 0 4]"
}

# ---------------------------------------------------------------- routing

# The route of the whole block stops after 30 iterations: in eco_02 and
# eco_03 it held 3 violations from its 21st iteration on.
set ::all_args [concat -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt $::env(DETAILED_ROUTE_ARGS)]
set ::all_args [regsub -- {-droute_end_iter \d+} $::all_args {-droute_end_iter 30}]
detailed_route {*}$::all_args

# The antenna rounds stop after 20 iterations: in eco_02 each round held
# the same 4 to 6 violations from its 10th iteration on.
set ::all_args [regsub -- {-droute_end_iter \d+} $::all_args {-droute_end_iter 20}]
source $hooks/route_antennas.tcl
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The antenna rounds' diodes can take a padded cell's padding, which stops
# check_placement (64 sites in eco_02). The padding check reports them, so
# here they are only counted.
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 962 "eco: placement check failed: $message"
}

# The database is written before the last extraction: extract_parasitics
# removes the router's patch shapes from the wires (8,958 on the route_05
# database, none after it), which left 1,807 met3 minimum-area faults in
# eco_03.
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc

extract
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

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

# The stage times with the parasitics that sign-off extracts: the kit's
# maximum-RC rules at the slow corner, its minimum-RC rules at the fast
# corner, and the cut resistances that sign-off's extraction sets. On
# release_03's final database the platform's nominal rules read -0.68 ns of
# setup at ss where sign-off read -0.811 ns; these rules read -0.811 ns.
# The kit's folder is found from the slow corner's Liberty.
set kit [file dirname [file dirname [file dirname [file dirname [lindex $::env(SLOW_LIB_FILES) 0]]]]]
set ::eco_rules [dict create \
  slow $kit/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $kit/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set ::eco_cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# The database keeps its own cut resistances: they are set for the
# extraction only.
proc extract {} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {name ohms} $::eco_cuts {
    set layer [$tech findLayer $name]
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  dict for {corner rules} $::eco_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/5_eco_$corner.spef
  }
  foreach {layer ohms} $kept {
    $layer setResistance $ohms
  }
  dict for {corner rules} $::eco_rules {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$corner.spef
  }
}

set_propagated_clock [all_clocks]
extract
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# ---------------------------------------------------------------- repair

# Cell masters and positions before repair
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

routing_layers_global
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose

# The setup margin covers the change from the repaired wires to the wires
# that the router then draws. In eco_06 no register path read worse than
# -0.477 ns after repair, and the symbol accumulator's read -0.68 ns after
# routing, on the same extraction rules.
set setup_margin 0.2
repair_timing -setup_margin $setup_margin -hold_margin 0.03 -verbose

# Register endpoints within 0.3 ns of missing setup, and whose own outputs
# have 0.6 ns to spare, take their clock later: a clkdlybuf4s25_2 in front of
# their clock pins, one for each leaf net. In release_03 the symbol
# accumulator's top bits (acc_sum[33] to [38]) missed by up to 0.811 ns with
# 0.89 to 1.79 ns to spare at their outputs. The cell gave them 0.36 to
# 0.45 ns at ss and took up to 0.17 ns of hold at their data pins, with
# 87 ps of slew at their clock pins. The hold step below covers what hold
# then misses. Registers on port paths keep their clock, since sign-off
# holds them near the mean arrival. The 0.3 ns cover the change from the
# repaired to the routed wires: in eco_08 the accumulator's bits lost 0.3
# to 0.6 ns there.
set late_ends {}
foreach path [find_timing_paths -path_delay max -slack_max 0.3 -group_path_count 100 -endpoint_path_count 1] {
  lappend late_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set skew_pins {}
foreach {end slack} $late_ends {
  if {[string first / $end] < 0} continue
  set cell  [get_full_name [get_cells -of_objects [get_pins $end]]]
  set clock [get_pins -quiet $cell/CLK]
  set out   [get_pins -quiet $cell/Q]
  if {[llength $clock] == 0 || [llength $out] == 0} continue
  set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
  if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to $inputs -group_path_count 1]] > 0} continue
  if {[llength [find_timing_paths -through $out -to [all_outputs] -group_path_count 1]] > 0} continue
  set through [find_timing_paths -path_delay max -through $out -group_path_count 1 -endpoint_path_count 1]
  if {[llength $through] == 0} continue
  set spare [get_property [lindex $through 0] slack]
  if {$spare < 0.6} continue
  dict lappend skew_pins [get_full_name [get_nets -of_objects $clock]] [get_full_name $clock]
  utl::report [format "eco: %s at %.3f ns, %.3f ns to spare at Q" $end $slack $spare]
}
set skewed 0
dict for {net pins} $skew_pins {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_2 -load_pins $pins \
    -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
  utl::report "eco: clkdlybuf4s25_2 on $net before [llength $pins] clock pins"
  incr skewed
}

# Hold endpoints that repair_timing leaves (RSZ-0064) get one cell in front
# of the endpoint pin, the smallest whose hold gain at ff covers the miss.
# The gains were measured in front of one scan data pin of release_03. In
# eco_06 a dlygate4sd3_1 put in for 0.001 ns of hold took 0.73 ns of setup
# from a scan input.
set hold_gains {
  sky130_fd_sc_hd__buf_1          0.045
  sky130_fd_sc_hd__dlygate4sd1_1  0.113
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.152
  sky130_fd_sc_hd__dlygate4sd3_1  0.351
}
set hold_goal 0.01
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_goal -group_path_count 50 -endpoint_path_count 1] {
  lappend hold_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set mended 0
foreach {pin slack} $hold_ends {
  set miss [expr {$hold_goal - $slack + 0.02}]
  foreach {cell gain} $hold_gains {
    if {$gain >= $miss} break
  }
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  utl::report [format "eco: %s before %s (hold slack %.3f ns)" $cell $pin $slack]
  incr mended
}

# Every cell that repair did not add or resize is locked around
# legalization, so that only new and resized cells move.
proc legalize_changes {before hooks} {
  set block [ord::get_db_block]
  set changed {}
  set moves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
      dict set moves $inst [$inst getLocation]
    }
  }
  source $hooks/padding.tcl
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  set far 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {inst start} $moves {
    lassign $start x y
    lassign [$inst getLocation] nx ny
    if {abs($nx - $x) + abs($ny - $y) > 50 * $dbu} {
      incr far
    }
  }
  utl::report "eco: [llength $changed] new or resized cells, $far moved over 50 um by legalization"
}

legalize_changes $before $hooks

# Legalization can move a new buffer far from the wire that it was put on.
# In eco_08 a clkbuf_1 for an SRAM mask pin ended 1,000 um from the pin,
# with 4.47 ns of slew there. A second round of repair_design on the
# legalized positions covers such nets.
repair_design -slew_margin 10 -cap_margin 10 -verbose
legalize_changes $before $hooks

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

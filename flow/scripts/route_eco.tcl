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

# ---------------------------------------------------------------- scan outputs

# The placement stitches each chain through a region of the die, and the
# scan pins sit together at the middle of the south edge, so the last flop
# of a chain drives its scan output over up to 1.9 mm. In signoff_07 four
# chains missed the output budget of mode func (worst -0.429 ns at
# scan_out[1], whose last flop lay 1,474 um from its port buffer and drove
# 0.117 pF with 1.27 ns from clock to output). Chains whose output path is
# within 0.3 ns of missing are taken worst first. Each takes as its new last
# flop a scan flop with a reset within 450 um of its port buffer, not the
# first of its chain, whose clock arrives within 0.3 ns of the mean at both
# corners, since sign-off holds port
# registers near the mean: the flop leaves its place in its chain, whose
# neighbours are joined, and its scan input takes the port buffer's place
# at the end of the old chain. The chain lengths change by a flop or two.
# Each such chain's last flop, taken or not, then gets a buf_8 beside it for
# the wire to the port, so that the flop drives only its own loads.
set ::eco_reach_um  450
set ::eco_window_ns 0.3

proc eco_is_buffer {inst} {
  regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first output through buffers ahead of an input pin that is not a
# buffer's, and the input pin on that output's net that leads to the pin
proc eco_source {pin} {
  set lead $pin
  while 1 {
    set driver [eco_driver [$lead getNet]]
    if {$driver eq ""} {
      return [list "" $lead]
    }
    set inst [$driver getInst]
    if {![eco_is_buffer $inst]} {
      return [list $driver $lead]
    }
    set lead [$inst findITerm A]
  }
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc eco_distance {a b} {
  lassign [eco_centre $a] ax ay
  lassign [eco_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Clock arrival at a register's clock pin at one corner, in ns: the mean of
# its early and late arrival, as the port budgets take it, read from the
# launch clock of the register's paths (empty if it launches none).
proc eco_clock_arrival {inst corner} {
  set times {}
  foreach side {min max} {
    sta::redirect_string_begin
    report_checks -from [get_pins [$inst getName]/CLK] -path_delay $side -corner $corner -format full
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text -> time]} {
      return ""
    }
    lappend times $time
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}


proc eco_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock arrival against the mean at both corners, empty when outside the
# window
proc eco_mean_offsets {inst means} {
  set offsets {}
  foreach {corner mean} $means {
    set time [eco_clock_arrival $inst $corner]
    if {$time eq "" || abs($time - $mean) > $::eco_window_ns} {
      return ""
    }
    lappend offsets [expr {$time - $mean}]
  }
  return $offsets
}

proc eco_is_diode {inst} {
  string match *diode* [[$inst getMaster] getName]
}

# The lead reaches the successor's scan input through buffers that feed
# nothing else but antenna diodes.
proc eco_lead_clean {lead successor} {
  set pin $lead
  while {[$pin getInst] ne $successor} {
    set inst [$pin getInst]
    if {![eco_is_buffer $inst]} {
      return 0
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![eco_is_diode [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set pin [lindex $loads 0]
  }
  return 1
}

# Chains 0 to 6 on clk, traced from each scan output back to its input:
# for each flop, its chain, its predecessor, and its successor with the pin
# on the flop's Q net that leads to the successor's scan input (the port
# buffer's input at the end of a chain).
proc trace_chains {} {
  set block [ord::get_db_block]
  array unset ::eco_chain
  array unset ::eco_next
  array unset ::eco_prev
  array unset ::eco_last
  for {set chain 0} {$chain < 7} {incr chain} {
    set buffer [[eco_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    lassign [eco_source [$buffer findITerm A]] driver lead
    set next ""
    set length 0
    while {$driver ne ""} {
      set flop [$driver getInst]
      if {[$flop findITerm SCD] eq "NULL" || [info exists ::eco_chain($flop)]} {
        utl::error FLW 963 "eco: chain $chain does not trace back through scan flops at [$flop getName]"
      }
      set ::eco_chain($flop) $chain
      set ::eco_next($flop) [list $next $lead]
      if {$next eq ""} {
        set ::eco_last($chain) [list $flop $buffer]
      } else {
        set ::eco_prev($next) $flop
      }
      set next $flop
      incr length
      lassign [eco_source [$flop findITerm SCD]] driver lead
    }
    set ::eco_prev($next) ""
    utl::report "eco: scan chain $chain has $length flops"
  }
}

# The flop leaves its chain and ends the given chain.
proc end_chain_on {chain flop} {
  lassign $::eco_last($chain) last buffer
  lassign $::eco_next($flop) successor lead
  set previous $::eco_prev($flop)
  set scan_in [$flop findITerm SCD]
  set before  [$scan_in getNet]
  # Its successor's scan input joins the net at its own scan input.
  $lead disconnect
  $lead connect $before
  if {$previous ne ""} {
    lassign $::eco_next($previous) - previous_lead
    if {$previous_lead eq $scan_in} {
      set previous_lead $lead
    }
    set ::eco_next($previous) [list $successor $previous_lead]
  }
  set ::eco_prev($successor) $previous
  # It takes the port buffer's place at the end of the old chain.
  set buffer_in [$buffer findITerm A]
  lassign $::eco_next($last) - last_lead
  if {$last_lead eq $buffer_in} {
    set last_lead $scan_in
  }
  $scan_in disconnect
  $scan_in connect [$buffer_in getNet]
  $buffer_in disconnect
  $buffer_in connect [[$flop findITerm Q] getNet]
  set ::eco_next($last) [list $flop $last_lead]
  set ::eco_prev($flop) $last
  set ::eco_next($flop) [list "" $buffer_in]
  set ::eco_chain($flop) $chain
  set ::eco_last($chain) [list $flop $buffer]
}

set ::eco_kept {}

proc scan_outputs {} {
  # The mean clock arrival is taken as the port budgets take it, from the
  # sign-off's SDC library that the mode SDCs source.
  if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set means [list slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  trace_chains
  set failing {}
  for {set chain 0} {$chain < 7} {incr chain} {
    set paths [find_timing_paths -to [get_ports "scan_out\[$chain\]"] -path_delay max]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < 0.3} {
      lappend failing [list $chain $slack]
    }
  }
  # Flops within reach of the port buffers, with their clocks near the mean
  set near {}
  set buffers [lsort -unique [lmap {chain entry} [array get ::eco_last] {lindex $entry 1}]]
  foreach flop [array names ::eco_chain] {
    lassign $::eco_next($flop) successor lead
    if {$successor eq "" || [string match *stage1_q* [$flop getName]]} continue
    set reach [tcl::mathfunc::min {*}[lmap buffer $buffers {eco_distance $flop $buffer}]]
    if {$reach > $::eco_reach_um} continue
    # A lead through buffers that feed other pins would take those pins along.
    if {![eco_lead_clean $lead $successor]} continue
    # A first flop stays, since its successor would take the scan input's
    # longer path (in eco_10 that path missed setup by 0.06 ns).
    if {$::eco_prev($flop) eq ""} continue
    # A chain ends on a flop with a reset, so that its scan output is known
    # after reset. In signoff_14 every chain ended on a flop of lane 1's
    # secondary-code unit without one (last_bit, most_index,
    # mismatches_held), and the four-state reset simulation read scan_out
    # unknown on seven of eight bits.
    if {[$flop findITerm RESET_B] eq "NULL" && [$flop findITerm SET_B] eq "NULL"} continue
    set off [eco_mean_offsets $flop $means]
    if {$off eq ""} continue
    lappend near [list $flop $off]
  }
  utl::report "eco: [llength $near] scan flops with a reset within $::eco_reach_um um of the scan port buffers with their clocks near the mean"

  foreach entry [lsort -real -index 1 $failing] {
    lassign $entry chain slack
    lassign $::eco_last($chain) last buffer
    set name "scan_out\[$chain\]"
    # The nearest flop left that ends no chain
    set best ""
    set best_far $::eco_reach_um
    foreach candidate $near {
      lassign $candidate flop off
      if {[lindex $::eco_next($flop) 0] eq ""} continue
      set far [eco_distance $flop $buffer]
      if {$far < $best_far} {
        set best $candidate
        set best_far $far
      }
    }
    if {$best ne ""} {
      lassign $best flop off
      set from $::eco_chain($flop)
      end_chain_on $chain $flop
      utl::report [format "eco: %s at %.3f ns ends on %s (from chain %d), %.0f um from %s, clock %.3f / %.3f ns from the mean, in place of %s at %.0f um" \
        $name $slack [$flop getName] $from $best_far [$buffer getName] {*}$off [$last getName] [eco_distance $last $buffer]]
      set last $flop
    }
    # The last flop drives only its own loads. In eco_11 a flop taken 363 um
    # from its port buffer, whose output also fed its own loads, still
    # missed by 0.24 ns.
    set driver [$last findITerm Q]
    lassign $::eco_next($last) - lead
    set loads [expr {[llength [[$driver getNet] getITerms]] - 1}]
    if {$loads > 1} {
      lassign [eco_centre $last] x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [eco_pin $lead] -location [list $x $y] \
        -buffer_name eco_scan_out_$chain -net_name eco_scan_out_net_$chain
      # Timing repair below leaves the buffer in place.
      set buffer_cell [[eco_driver [$lead getNet]] getInst]
      if {![string match eco_scan_out_* [$buffer_cell getName]]} {
        utl::error FLW 966 "eco: no buffer found on the scan output wire of chain $chain"
      }
      set_dont_touch [get_cells [$buffer_cell getName]]
      lappend ::eco_kept [$buffer_cell getName]
    }
    set late {}
    foreach {corner mean} $means {
      set time [eco_clock_arrival $last $corner]
      lappend late [expr {$time eq "" ? 0.0 : $time - $mean}]
    }
    utl::report [format "eco: %s at %.3f ns, last flop %s %.0f um from %s, %d loads, clock %.3f / %.3f ns from the mean" \
      $name $slack [$last getName] [eco_distance $last $buffer] [$buffer getName] $loads {*}$late]
  }
}
scan_outputs

# ---------------------------------------------------------------- SRAM inputs

# Nets into the SRAM inputs run up to 800 um along the channels from their
# drivers (lane 0's context addresses from x = 1,069 to 263 um). In eco_10
# repair_design buffered four of them, and the new nets broke the antenna
# rule on met3 at the pins after three rounds of diodes, which cannot stand
# beside a pin inside an SRAM's halo. These nets keep their topology: they
# are left out of repair, and a buffer that drives one with more than
# 0.9 ns of slew at ss (the limit less 40%) becomes a buf_8, or a buf_16 if
# it is one already. The margin is wide because lane 0's address nets read
# under 1.125 ns on route_07's wires and up to 1.742 ns in signoff_07, after
# the route of eco_09 and its antenna diodes.
# A logic cell that drives such a net (in signoff_09 an inv_1 drove bank
# 1's csb1 at 1.641 ns of slew) takes the next size of its own function of
# at least drive 4, or the largest size that the library has.
proc eco_stronger_logic {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  set sizes {}
  foreach candidate {2 4 6 8 12 16} {
    if {$candidate > $size && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} {
      lappend sizes $candidate
    }
  }
  foreach candidate $sizes {
    if {$candidate >= 4} {
      return ${family}_$candidate
    }
  }
  if {[llength $sizes] > 0} {
    return ${family}_[lindex $sizes end]
  }
  return ""
}

set sram_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[string match clock_* [$net getName]]} continue
    dict set sram_nets [$net getName] $net
  }
}
foreach name [dict keys $sram_nets] {
  set_dont_touch [get_nets $name]
}
set_max_transition 0.9 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slow_pins [sta::redirect_string_end]
set_max_transition 1.5 [current_design]
set stronger {}
foreach line [split $slow_pins \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {![dict exists $sram_nets [$net getName]]} continue
  set driver [eco_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {__(buf|clkbuf)_[0-6]$} $master]} {
    dict set stronger $inst sky130_fd_sc_hd__buf_8
  } elseif {[regexp {__(buf|clkbuf)_8$} $master]} {
    dict set stronger $inst sky130_fd_sc_hd__buf_16
  } elseif {[set larger [eco_stronger_logic $master]] ne ""} {
    dict set stronger $inst $larger
  }
}
dict for {inst master} $stronger {
  utl::report "eco: [$inst getName] from [[$inst getMaster] getName] to $master for an SRAM input"
  replace_cell [$inst getName] $master
}
utl::report "eco: [dict size $sram_nets] SRAM input nets left out of repair, [dict size $stronger] drivers made stronger"

repair_design -slew_margin 25 -cap_margin 20 -verbose

# The setup margin covers the change from the repaired wires to the wires
# that the router then draws. In eco_06 no register path read worse than
# -0.477 ns after repair, and the symbol accumulator's read -0.68 ns after
# routing, on the same extraction rules.
set setup_margin 0.2

# ---------------------------------------------------------------- earlier launch

# A register that starts a path within 0.3 ns of missing setup, and whose
# own inputs have 1.5 ns to spare, moves to an earlier leaf net of the same
# gated clock: a net driven by a leaf buffer below a clone of its clock gate
# (same enable and test enable), whose driver lies within 100 um, with fewer
# than 16 clock pins, and whose registers' clock arrives at least 0.1 ns
# before its own at ss. It joins registers already on that net, so the
# tree's skew and clock-pin slew stay as they were, and no trunk net takes a
# register (the global router stopped on a register put on a trunk net
# with met5 wire). In signoff_07 all six failing accumulator bits
# (acc_sum[33] to [38], worst -0.409 ns) started at sync_held[0] of lane
# 0's symbol unit, whose data input had 6.97 ns to spare and whose clock
# passed a delay cell below its gate. Registers on port paths keep their
# clock. The hold that the earlier launch takes is repaired by
# repair_timing below.
proc eco_clock_gate {pin} {
  set net [$pin getNet]
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![eco_is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc eco_pin_net {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  [$iterm getNet] getName
}

# Clock gates with the same enable and test enable
proc eco_gate_clones {gate} {
  set clones {}
  foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "GATE" || [[$inst getMaster] getName] ne [[$gate getMaster] getName]} continue
    if {[eco_pin_net $inst SCE] ne [eco_pin_net $gate SCE]} continue
    lappend clones $inst
  }
  return $clones
}

# Nets driven by leaf buffers below a clock gate
proc eco_leaf_nets {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![eco_is_buffer $inst] || [$inst findITerm X] eq "NULL"} continue
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL"} continue
      if {[string match clock_leaf_* [$inst getName]]} {
        lappend found $out
      } else {
        lappend nets $out
      }
    }
  }
  return $found
}

proc earlier_launch {} {
  set starts {}
  foreach path [find_timing_paths -path_delay max -slack_max 0.3 -group_path_count 200 -endpoint_path_count 10] {
    # A register's path starts at its output pin.
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set cell [get_cells -of_objects $start]
    set name [get_full_name $cell]
    if {[llength [get_pins -quiet $name/CLK]] == 0 || [dict exists $starts $name]} continue
    dict set starts $name [get_property $path slack]
  }
  set moved 0
  dict for {name slack} $starts {
    set cell [get_cells $name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to $inputs -group_path_count 1]] > 0} continue
    if {[llength [find_timing_paths -through [get_pins $name/Q] -to [all_outputs] -group_path_count 1]] > 0} continue
    set ahead [find_timing_paths -path_delay max -to $inputs -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ahead] == 0} continue
    set spare [get_property [lindex $ahead 0] slack]
    if {$spare < 1.5} continue
    set inst [sta::sta_to_db_inst $cell]
    set clock [$inst findITerm CLK]
    set gate [eco_clock_gate $clock]
    set own [eco_clock_arrival $inst slow]
    if {$gate eq "" || $own eq ""} continue
    set best ""
    set best_time [expr {$own - 0.1}]
    foreach clone [eco_gate_clones $gate] {
      foreach net [eco_leaf_nets $clone] {
        if {$net eq [$clock getNet]} continue
        if {[eco_distance [[eco_driver $net] getInst] $inst] > 100} continue
        set sinks {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [$iterm getInst]
          }
        }
        if {[llength $sinks] == 0 || [llength $sinks] >= 16} continue
        set time [eco_clock_arrival [lindex $sinks 0] slow]
        if {$time ne "" && $time < $best_time} {
          set best $net
          set best_time $time
        }
      }
    }
    if {$best eq ""} continue
    set leaf [[$clock getNet] getName]
    $clock disconnect
    $clock connect $best
    utl::report [format "eco: %s at %.3f ns, %.3f ns to spare at its inputs, clock from %s (%.3f ns at ss) in place of %s (%.3f ns)" \
      $name $slack $spare [$best getName] $best_time $leaf $own]
    incr moved
  }
  utl::report "eco: $moved registers launch earlier"
}
earlier_launch

# No gate is cloned on the routed database. In eco_14 repair_timing cloned
# a mux2_4 whose new input wire it timed by the wire load model (EST-0027),
# and after routing the flop that drives it (an sdfrtp_1) carried 0.18 pF
# with 2.34 ns of slew, so that lane 1's queue gate enable missed setup by
# 1.46 ns where the routed database had met it.
repair_timing -setup_margin $setup_margin -hold_margin 0.03 -skip_gate_cloning -verbose
foreach name $::eco_kept {
  unset_dont_touch [get_cells $name]
}

# Register endpoints within 0.5 ns of missing setup, and whose own outputs
# have 0.6 ns to spare, take their clock later: a clkdlybuf4s25_2 in front of
# their clock pins on each leaf net. In release_03 the symbol
# accumulator's top bits (acc_sum[33] to [38]) missed by up to 0.811 ns with
# 0.89 to 1.79 ns to spare at their outputs. The cell gave them 0.36 to
# 0.45 ns at ss and took up to 0.17 ns of hold at their data pins, with
# 87 ps of slew at their clock pins. The hold step below covers what hold
# then misses. Registers on port paths keep their clock, since sign-off
# holds them near the mean arrival. The 0.5 ns cover the change from the
# repaired to the routed wires: in eco_08 the accumulator's bits lost 0.3
# to 0.6 ns there.
set late_ends {}
foreach path [find_timing_paths -path_delay max -slack_max 0.5 -group_path_count 100 -endpoint_path_count 1] {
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
# A cell drives two clock pins at most: one that drove four in eco_10 gave
# them 184 ps of slew at tt, against the clock group's 150 ps. Two pins
# share a cell only when their registers stand within 20 um of each other,
# and the cell is placed between them: in signoff_14 one cell drove lane
# 1's slot_cfg[4] and slot_cfg[28], 197 um apart, and gave the far pin
# 315.68 ps of slew at tt.
set ::eco_skew_pair_um 20
proc eco_pin_inst {name} {
  sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]
}
dict for {net pins} $skew_pins {
  set left $pins
  while {[llength $left] > 0} {
    set left [lassign $left first]
    set group [list $first]
    set near ""
    set near_um $::eco_skew_pair_um
    foreach other $left {
      set far [eco_distance [eco_pin_inst $first] [eco_pin_inst $other]]
      if {$far <= $near_um} {
        set near $other
        set near_um $far
      }
    }
    if {$near ne ""} {
      lappend group $near
      set left [lsearch -all -inline -exact -not $left $near]
    }
    set xs {}
    set ys {}
    foreach pin $group {
      lassign [eco_centre [eco_pin_inst $pin]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_2 -load_pins $group -location [list $x $y] \
      -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
    utl::report [format "eco: clkdlybuf4s25_2 on %s before %d clock pins (%s) at (%.1f, %.1f) um" \
      $net [llength $group] [join $group " "] $x $y]
    incr skewed
  }
}

# Hold endpoints that repair_timing leaves (RSZ-0064) get one cell in front
# of the endpoint pin (hold_cells.tcl): the cheapest whose hold gain at ff
# covers the miss with 0.04 ns to spare, among the cells whose setup cost
# at ss leaves the endpoint the setup margin; where none covers the miss,
# the one with the largest gain within that cost, and the fix stage takes
# what is left with sign-off's port budgets. In signoff_14 this step chose
# by gain alone and put dlygate4sd3_1 cells (1.20 to 1.27 ns at ss) on the
# scan inputs of chains 2 and 5 for misses of 0.104 and 0.159 ns, and
# those paths missed setup by 0.448 and 0.473 ns at ss; sign-off's
# budgets read those misses as about 0.10 ns. In eco_06 a dlygate4sd3_1 put
# in for 0.001 ns of hold took 0.73 ns of setup from a scan input.
source $hooks/hold_cells.tcl
set hold_goal 0.01
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_goal -group_path_count 50 -endpoint_path_count 1] {
  lappend hold_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set mended 0
foreach {pin slack} $hold_ends {
  # An endpoint that holds and is within 1 ns of missing setup takes no
  # cell: in eco_09 and eco_10 a buf_1 put in for 0.004 ns of hold took
  # 0.17 ns of setup from the worst accumulator bit. The cell covers the
  # miss with 0.04 ns to spare, since in eco_10 a buf_1 put in for a miss of
  # 0.014 ns left 0.02 ns after routing.
  set setup [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1]
  set setup_slack [expr {[llength $setup] > 0 ? [get_property [lindex $setup 0] slack] : 1e3}]
  if {$slack >= 0 && $setup_slack < 1.0} {
    utl::report [format "eco: %s left at %.3f ns of hold, %.3f ns of setup" $pin $slack $setup_slack]
    continue
  }
  set need [expr {$hold_goal - $slack + 0.04}]
  set choice [hold_cell_choice $need [expr {$setup_slack - $setup_margin}]]
  if {[llength $choice] == 0} {
    utl::report [format "eco: %s left at %.3f ns of hold: %.3f ns of setup leave no cell" $pin $slack $setup_slack]
    continue
  }
  lassign $choice cell gain cost whole
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  utl::report [format "eco: %s before %s (hold slack %.3f ns, setup slack %.3f ns, gain %.3f ns, cost %.3f ns%s)" \
    $cell $pin $slack $setup_slack $gain $cost [expr {$whole ? "" : ", part of the miss"}]]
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
  set far {}
  set dbu [$block getDbUnitsPerMicron]
  dict for {inst start} $moves {
    lassign $start x y
    lassign [$inst getLocation] nx ny
    set moved [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
    if {$moved > 50} {
      lappend far $inst
      utl::report [format "eco: %s (%s) moved %.0f um by legalization" \
        [$inst getName] [[$inst getMaster] getName] $moved]
    }
  }
  utl::report "eco: [llength $changed] new or resized cells, [llength $far] moved over 50 um by legalization"
  return $far
}

set far [legalize_changes $before $hooks]

# Legalization can move a new buffer far from the wire that it was put on.
# In eco_09 a clkbuf_1 that repair_design put over bank 1 for its wmask0[3]
# pin was legalized to the macro's corner, 1,000 um of wire from the pin,
# and read 4.48 ns of slew there at ss; the second repair_design, which has
# no extracted wire for the new net, left it. A plain buffer moved over
# 50 um becomes a buf_8, which drives such a wire within the limit, before
# a second legalization and a second round of repair_design.
set upsized 0
foreach inst $far {
  set master [[$inst getMaster] getName]
  if {![regexp {__(buf|clkbuf)_[0-6]$} $master]} continue
  replace_cell [$inst getName] sky130_fd_sc_hd__buf_8
  utl::report "eco: [$inst getName] from $master to buf_8"
  incr upsized
}
if {$upsized > 0} {
  legalize_changes $before $hooks
}
repair_design -slew_margin 25 -cap_margin 20 -verbose
legalize_changes $before $hooks

# The nets that repair changed have no extracted wire, and repair_design
# reads them from the straight line to their pins, across the macros that
# their routes go round. In a trial of this stage on route_07's database a
# clkbuf_1 that repair_design put on bank 1's mask net met every limit so
# and drove 0.15 pF against 0.08 pF by the placement's estimate. A new or
# resized buffer that drives a slew or capacitance miss by that estimate
# becomes a buf_8 (a buf_16 if it is a buf_8 already), and the changed
# cells are legalized again.
estimate_parasitics -placement
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set misses [sta::redirect_string_end]
set larger {}
foreach line [split $misses \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq $master} continue
    if {[regexp {__(buf|clkbuf)_[0-6]$} $master]} {
      dict set larger $inst [list sky130_fd_sc_hd__buf_8 $name]
    } elseif {[regexp {__(buf|clkbuf)_8$} $master]} {
      dict set larger $inst [list sky130_fd_sc_hd__buf_16 $name]
    }
  }
}
dict for {inst entry} $larger {
  lassign $entry master name
  utl::report "eco: [$inst getName] from [[$inst getMaster] getName] to $master for $name"
  replace_cell [$inst getName] $master
}
if {[dict size $larger] > 0} {
  legalize_changes $before $hooks
}

foreach name [dict keys $sram_nets] {
  unset_dont_touch [get_nets $name]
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

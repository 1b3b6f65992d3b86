# ============================================================================
# test_diode_legalize.tcl : diode legalization of the antenna rounds
# ============================================================================

set started [clock seconds]
set root  [file dirname [file dirname [file normalize [info script]]]]
set hooks [file join $root flow scripts]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set case [setting NSD_CASE]
set name diode_legalize_$case

proc finish {reason} {
  puts "run time: [expr {[clock seconds] - $::started}] s"
  if {$reason eq ""} {
    puts "CHECK $::name PASS"
    exit 0
  }
  puts "CHECK $::name FAIL: $reason"
  exit 1
}

# Each condition prints one line, and the first one that fails gives the
# reason of the last line.
set failures {}
proc verify {label passed figure reason} {
  if {$passed} {
    puts [format "  %-20s ok    %s" $label $figure]
  } else {
    puts [format "  %-20s FAIL  %s" $label $figure]
    lappend ::failures "$reason ($figure)"
  }
}

proc statuses {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table $inst [$inst getPlacementStatus]
  }
  return $table
}

proc status_counts {table} {
  set counts {}
  dict for {inst status} $table {
    dict incr counts $status
  }
  return $counts
}

# Signal range, then clock range, as the block holds them
proc layer_range {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set levels [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
                   [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  lmap level $levels {
    set layer [$tech findRoutingLayer $level]
    expr {$layer eq "NULL" ? "none" : [$layer getName]}
  }
}

if {$case ni {good bad}} {
  finish "NSD_CASE is '$case', not good or bad"
}
set expect [setting NSD_EXPECT [expr {$case eq "good" ? "legalized" : "warned"}]]
if {$expect ni {legalized warned}} {
  finish "NSD_EXPECT is '$expect', not legalized or warned"
}
set db  [setting NSD_DB]
set out [setting NSD_OUT]
if {$db eq "" || ![file isfile $db]} {
  finish "no routed database at '$db'"
}
if {$out eq ""} {
  finish "NSD_OUT is not set"
}
file mkdir $out

if {[catch {

  # ================================================================ design

  # Nothing here is timed, so no Liberty is read. The database holds the LEFs.
  read_db $db
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  if {$diode_master eq "NULL"} {
    finish "the database holds no sky130_fd_sc_hd__diode_2"
  }

  source [file join $hooks route_detail.tcl]
  routing_layers_detailed
  set detailed_range [layer_range]

  # ---------------------------------------------------------------- net and sink

  # The diode goes on a net that the flow already repaired, at the first
  # input pin of a placed standard cell.
  set net ""
  set sink ""
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $diode_master} continue
    set candidate [[$inst findITerm DIODE] getNet]
    if {$candidate eq "NULL" || [$candidate getSigType] ne "SIGNAL"} continue
    foreach iterm [$candidate getITerms] {
      set owner [$iterm getInst]
      if {[$iterm isInputSignal] && [$owner getMaster] ne $diode_master
          && [$owner getPlacementStatus] eq "PLACED"
          && [[$owner getMaster] getType] eq "CORE"} {
        set net $candidate
        set sink $iterm
        break
      }
    }
    if {$sink ne ""} break
  }
  if {$sink eq ""} {
    finish "no repaired signal net with a placed standard-cell sink"
  }
  set sink_inst [$sink getInst]
  lassign [$sink_inst getLocation] sink_x sink_y

  set sink_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $sink_y && [$box xMin] <= $sink_x && $sink_x < [$box xMax]} {
      set sink_row $row
      break
    }
  }
  if {$sink_row eq ""} {
    finish "no row holds the sink [$sink_inst getName] at $sink_x $sink_y"
  }
  set row_box    [$sink_row getBBox]
  set orient     [$sink_row getOrient]
  set site_width [[$sink_row getSite] getWidth]
  set row_height [[$sink_row getSite] getHeight]

  # ---------------------------------------------------------------- filler cells

  # The routed database holds filler cells, which the antenna rounds never
  # see. The good case removes them all. A diode inside an SRAM or outside
  # the core is still legalized, because the placer first moves it into the
  # core and then searches 500 sites and 100 rows each way (DPL-0005), which
  # is more than half the width of any SRAM. The bad case therefore keeps
  # the fillers within that reach of the sink, so that no site there is free.
  set reach_sites 500
  set reach_rows  100
  if {$case eq "good"} {
    remove_fillers
  } else {
    set reach_x [expr {($reach_sites + 10) * $site_width}]
    set reach_y [expr {($reach_rows + 2) * $row_height}]
    set kept 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
      lassign [$inst getLocation] x y
      if {abs($x - $sink_x) <= $reach_x && abs($y - $sink_y) <= $reach_y} {
        incr kept
      } else {
        odb::dbInst_destroy $inst
      }
    }
    puts "fillers kept within reach of the sink: $kept"
  }

  # ---------------------------------------------------------------- diode location

  # In the good case the diode takes the nearest two sites of the sink's row
  # that have a free site on each side, which meets any neighbour's padding.
  # In the bad case it lies on the sink, where the repair puts a diode before
  # legalizing it.
  if {$case eq "good"} {
    set taken {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set width [$diode_master getWidth]
    set origin [expr {[$row_box xMin] + ($sink_x - [$row_box xMin]) / $site_width * $site_width}]
    set diode_x ""
    for {set step 0} {$step <= 400 && $diode_x eq ""} {incr step} {
      set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      set x [expr {$origin + $offset}]
      set low [expr {$x - $site_width}]
      set high [expr {$x + $width + $site_width}]
      if {$low < [$row_box xMin] || $high > [$row_box xMax]} continue
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
          set free 0
          break
        }
      }
      if {$free} {
        set diode_x $x
      }
    }
    if {$diode_x eq ""} {
      finish "no free sites within 200 sites of the sink [$sink_inst getName]"
    }
    set diode_place [list $diode_x $sink_y $orient]
  } else {
    set diode_place [list $sink_x $sink_y $orient]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "net %s, sink %s/%s at %.2f %.2f um" [$net getName] [$sink_inst getName] \
    [[$sink getMTerm] getName] [expr {double($sink_x) / $dbu}] [expr {double($sink_y) / $dbu}]]
  puts [format "diode location: %.2f %.2f um %s" [expr {double([lindex $diode_place 0]) / $dbu}] \
    [expr {double([lindex $diode_place 1]) / $dbu}] $orient]

  # ================================================================ test doubles

  set antenna_checks 0
  set repairs 0
  set routes {}
  set diode ""
  set events {}

  foreach command {check_antennas repair_antennas detailed_route} {
    rename $command saved_$command
  }

  proc check_antennas {args} {
    incr ::antenna_checks
    set violations [expr {$::antenna_checks == 1}]
    utl::report "test double: check_antennas returns $violations"
    return $violations
  }

  proc repair_antennas {args} {
    incr ::repairs
    set block [ord::get_db_block]
    lassign $::diode_place x y orient
    set ::diode [odb::dbInst_create $block $::diode_master ANTENNA_legalize_test]
    [$::diode findITerm DIODE] connect $::net
    $::diode setOrient $orient
    $::diode setLocation $x $y
    $::diode setPlacementStatus PLACED
    utl::report "test double: repair_antennas put [$::diode getName] on [$::net getName] at $x $y"
  }

  proc detailed_route {args} {
    lappend ::routes [list $args [layer_range]]
    utl::report "test double: detailed_route called"
  }

  # ---------------------------------------------------------------- observers

  # The proc's own calls of the real placer and router are traced, not
  # replaced. The traces record their order, their result codes, the layer
  # range and the cells that the proc locked.
  proc placement_entered {command op} {
    lappend ::events [list "detailed_placement enter" ""]
    set ::placement_range [layer_range]
    set ::locked_by_proc {}
    dict for {inst status} $::before {
      if {$status eq "PLACED" && [$inst getPlacementStatus] eq "LOCKED"} {
        lappend ::locked_by_proc $inst
      }
    }
  }

  proc command_left {command code result op} {
    lappend ::events [list $command $code]
  }

  trace add execution detailed_placement enter placement_entered
  trace add execution detailed_placement leave command_left
  trace add execution global_route leave command_left

  # ================================================================ antenna rounds

  set ::all_args {-or_seed 1 -verbose 1 -droute_end_iter 40}
  set before [statuses]
  set placement_range {}
  set locked_by_proc {}

  utl::teeStringBegin
  set escaped [catch {source [file join $hooks route_antennas.tcl]} escape]
  set log [utl::teeStringEnd]

  trace remove execution detailed_placement enter placement_entered
  trace remove execution detailed_placement leave command_left
  trace remove execution global_route leave command_left
  foreach command {check_antennas repair_antennas detailed_route} {
    rename $command ""
    rename saved_$command $command
  }

  set stream [open [file join $out route_antennas.log] w]
  puts -nonewline $stream $log
  close $stream

  # ---------------------------------------------------------------- state after

  set after [statuses]
  set after_range [layer_range]

  # A second start of the incremental route succeeds even when the first was
  # never ended (seen with the proc's end removed), so the traced order of
  # calls is what shows the end. This pair only shows the router still works.
  set pair [catch {
    global_route -start_incremental
    global_route -end_incremental
  } pair_message]

  set report [file join $out check_placement.json]
  file delete $report
  set placement_failed [catch {check_placement -verbose -report_file $report}]
  set diode_flagged 0
  if {$placement_failed && $diode ne ""} {
    set stream [open $report]
    set diode_flagged [regexp "\"name\": \"[$diode getName]\"" [read $stream]]
    close $stream
  }

  # ================================================================ results

  set changed 0
  set unlocked 0
  dict for {inst status} $before {
    if {[dict get $after $inst] ne $status} {
      incr changed
    }
  }
  foreach inst $locked_by_proc {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      incr unlocked
    }
  }
  set new_insts [lmap inst [dict keys $after] {
    if {[dict exists $before $inst]} continue
    set inst
  }]
  set counts_before [status_counts $before]
  set counts_after  [status_counts [dict remove $after {*}$new_insts]]

  puts "placement status of the cells that were there before the rounds:"
  puts [format "  %-8s %8s %8s" status before after]
  foreach status [lsort -unique [concat [dict keys $counts_before] [dict keys $counts_after]]] {
    set count_before [expr {[dict exists $counts_before $status] ? [dict get $counts_before $status] : 0}]
    set count_after  [expr {[dict exists $counts_after $status] ? [dict get $counts_after $status] : 0}]
    puts [format "  %-8s %8d %8d" $status $count_before $count_after]
  }

  set legalized [regexp -all -line {^antennas: 1 new diodes legalized with the padding$} $log]
  set warnings  [regexp -all -line {^\[WARNING FLW-0964\] antennas: 1 new diodes not legalized with the padding \(DPL-0036\)$} $log]
  set any_warnings [regexp -all -line {^\[WARNING FLW-0964\]} $log]
  set rounds [regexp -all -line {^antennas: round [12], [01] nets break a rule$} $log]
  set limits [regexp -line {^\[INFO DPL-0005\] Max displacement: \+/- (\d+) sites horizontally, \+/- (\d+) rows vertically\.$} \
    $log -> limit_sites limit_rows]
  set order [lmap event $events {lindex $event 0}]
  set codes [lmap event $events {lindex $event 1}]
  set diode_now [expr {$diode eq "" ? "none" : "[$diode getLocation] [$diode getOrient] [$diode getPlacementStatus]"}]

  puts "diode after the rounds: $diode_now"
  puts "placer and router calls of the proc: $events"
  puts "checks:"

  if {!$escaped} {
    set escape none
  }
  verify "Tcl error" [expr {!$escaped}] $escape "a Tcl error escaped route_antennas.tcl"
  verify "antenna rounds" [expr {$rounds == 2 && $antenna_checks == 2}] \
    "$rounds round lines, $antenna_checks antenna checks" "the rounds did not run one repair then stop"
  verify "repair" [expr {$repairs == 1 && [llength $new_insts] == 1 && [lindex $new_insts 0] eq $diode}] \
    "$repairs repairs, [llength $new_insts] new cells" "the repair did not add exactly the one diode"

  if {$expect eq "legalized"} {
    verify "warning" [expr {$any_warnings == 0}] \
      "$any_warnings FLW-0964 lines" "FLW-0964 warned where the diode was to be legalized"
    verify "report" [expr {$legalized == 1}] \
      "$legalized legalized lines" "no legalized report"
    set on_grid 0
    if {$diode ne ""} {
      lassign [$diode getLocation] x y
      set on_grid [expr {$y == [$row_box yMin] && ($x - [$row_box xMin]) % $site_width == 0
                         && [$diode getOrient] eq $orient && [$diode getPlacementStatus] eq "PLACED"}]
    }
    verify "diode legal" [expr {$on_grid && !$diode_flagged}] \
      "at $diode_now, placement check [expr {$placement_failed ? "failed" : "passed"}], diode flagged $diode_flagged" \
      "the diode is not placed legally"
  } else {
    verify "warning" [expr {$warnings == 1 && $any_warnings == 1}] \
      "$warnings FLW-0964 lines on 1 diode and DPL-0036" "no FLW-0964 on the failed legalization"
    verify "report" [expr {$legalized == 0}] \
      "$legalized legalized lines" "a legalized report despite the failure"
    verify "diode kept" [expr {$diode ne "" && [lrange [$diode getLocation] 0 1] eq [lrange $diode_place 0 1] && $diode_flagged}] \
      "at $diode_now, flagged by the placement check $diode_flagged" \
      "the diode did not keep the repair's position"
    verify "reach" [expr {$limits && $limit_sites <= $reach_sites && $limit_rows <= $reach_rows}] \
      "DPL-0005 [expr {$limits ? "$limit_sites sites, $limit_rows rows" : "not found"}], fillers kept over $reach_sites sites, $reach_rows rows" \
      "the kept fillers do not cover the placer's reach"
  }

  set expected_order [list "global_route -start_incremental" "detailed_placement enter" \
                        detailed_placement "global_route -end_incremental"]
  verify "incremental route" [expr {$order eq $expected_order && [lindex $codes 0] eq "0" && [lindex $codes 3] eq "0"}] \
    "[join $order {, }] (codes [join [lsearch -all -inline -not $codes {}] { }])" "the proc did not end its incremental route"
  if {!$pair} {
    set pair_message "start and end succeed"
  }
  verify "new incremental" [expr {!$pair}] $pair_message "a new incremental route failed"
  verify "layers at placement" [expr {$placement_range eq $detailed_range}] \
    "$placement_range" "the placer did not run with the detailed layer range, up to met5"
  verify "layers restored" [expr {$after_range eq $detailed_range}] \
    "$after_range" "the detailed layer range is not restored"
  verify "detailed route" [expr {[llength $routes] == 1 && [lindex $routes 0 0] eq $::all_args
                                 && [lindex $routes 0 1] eq $detailed_range}] \
    "[llength $routes] calls, [lindex $routes 0 1]" "detailed_route not called once with the detailed range"
  verify "locked by proc" [expr {[llength $locked_by_proc] > 0
                                 && [llength $locked_by_proc] == [dict get $counts_before PLACED]
                                 && $unlocked == 0}] \
    "[llength $locked_by_proc] locked, $unlocked not PLACED again" "cells locked by the proc stay locked"
  verify "statuses" [expr {$changed == 0 && [lsort -stride 2 $counts_before] eq [lsort -stride 2 $counts_after]}] \
    "$changed cells changed status" "cells did not get their status back"

} message]} {
  finish "Tcl error: $message"
}

finish [lindex $failures 0]

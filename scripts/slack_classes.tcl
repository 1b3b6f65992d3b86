# ============================================================================
# slack_classes.tcl : failing setup and hold endpoints by kind
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_rules.tcl]

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]
set pdk    [env PDK_ROOT /opt/pdk]

proc fail {reason} {
  puts "CLASSES FAIL: $reason"
  exit 1
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc cell_library {corner} {
  file join $::pdk sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib
}

# The SRAM views are whatever the sign-off session of the corner read, taken
# from the read_liberty list of its timing script.
proc sram_libraries {signoff mode corner} {
  set session [require_file [file join $signoff timing $mode $corner sta.tcl]]
  set stream [open $session]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libs]} {
    error "no Liberty list in $session"
  }
  set srams [lmap lib $libs {
    if {![string match sky130_sram_* [file tail $lib]]} continue
    require_file $lib
  }]
  if {![llength $srams]} {
    error "$session reads no SRAM Liberty"
  }
  return $srams
}

proc spef_file {signoff corner} {
  require_file [file join $signoff parasitics $corner.spef]
}

# ================================================================ kinds

set gate_cells     {^sky130_fd_sc_hd__s?dlclkp_}
set gate_pin       GATE
set sram_cells     {^sky130_sram_}
set deint_scope    u_deint/
set bank_registers {^u_deint/u_write/bank_write_|^u_deint/u_read/bank_read_}

# Rules in order, the first that holds gives the kind. SRAM to SRAM comes
# ahead of the SRAM reads because every such path also starts at an SRAM.
set rules {
  gate_enable   "gate enables"        {$end_gate}
  sram_to_sram  "SRAM to SRAM"        {$start_sram && $end_sram}
  sram_read     "SRAM reads"          {$start_sram}
  bank_crossbar "deint bank crossbar" {($start_deint || $end_deint) && ($end_sram || $end_bank)}
  port          "ports"               {$start_port || $end_port}
  other         "other"               {1}
}
set kinds [lmap {kind label test} $rules {set kind}]

# ================================================================ one session

# ---------------------------------------------------------------- path facts

proc pin_facts {pin prefix} {
  set port [$pin is_top_level_port]
  set instance [expr {$port ? "" : [get_full_name [$pin instance]]}]
  set cell [expr {$port ? "" : [get_name [[$pin instance] cell]]}]
  dict create \
    ${prefix}_port  $port \
    ${prefix}_sram  [regexp $::sram_cells $cell] \
    ${prefix}_deint [string match $::deint_scope* $instance] \
    ${prefix}_gate  [expr {[regexp $::gate_cells $cell] && [$pin port_name] eq $::gate_pin}] \
    ${prefix}_bank  [regexp $::bank_registers $instance]
}

proc kind_of {start end} {
  set facts [dict merge [pin_facts $start start] [pin_facts $end end]]
  dict with facts {
    foreach {kind label test} $::rules {
      if $test {
        return $kind
      }
    }
  }
  error "no rule holds for [get_full_name $start] -> [get_full_name $end]"
}

# Clock and edge that launch the path, from the tag of its first data point
proc launch_edge {end} {
  set clock [get_property $end startpoint_clock]
  if {$clock in {NULL ""}} {
    return none
  }
  set name [get_name $clock]
  set tag [[[$end path] start_path] tag]
  if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> tagged edge] || $tagged ne $name} {
    error "cannot read the launch edge of $name from the path tag '$tag'"
  }
  return "$name [dict get {^ rise v fall} $edge]"
}

proc capture_edge {end} {
  set edge [$end target_clk_edge]
  if {$edge in {NULL ""}} {
    return none
  }
  return "[get_name [$edge clock]] [dict get {^ rise v fall} [$edge transition]]"
}

# With NSD_CLASSES_CORNER set, the script times one corner of one mode and
# prints one 'endpoint' line per failing endpoint and one 'count' line per
# check. Each corner has a session of its own, since latencies of several
# corners in one session mix.
if {[env NSD_CLASSES_CORNER] ne ""} {
  if {[catch {
    set signoff [env NSD_SIGNOFF_DIR]
    set mode    [env NSD_MODE func]
    set corner  [env NSD_CLASSES_CORNER]
    set checks  [env NSD_CLASSES_CHECKS "setup hold"]
    set margin  [env NSD_CLASSES_MARGIN 0]

    # ---------------------------------------------------------------- design

    read_liberty [require_file [cell_library $corner]]
    foreach lib [sram_libraries $signoff $mode $corner] {
      read_liberty $lib
    }
    read_db [require_file [file join $signoff layout final.odb]]
    foreach instance [[ord::get_db_block] getInsts] {
      set master [$instance getMaster]
      if {[$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
        error "no Liberty view of macro [$master getName] ([$instance getName])"
      }
    }

    # ---------------------------------------------------------------- constraints

    # The effective SDC was written with capacitance in fF and carries no
    # units line, so the units are set before it is read. Left at the
    # Liberty's pF, every port load would be a thousand times too large.
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc [require_file [file join $signoff timing $mode $corner effective.sdc]]

    # Sign-off sets these outside its SDC, so they are not in the effective one.
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # ---------------------------------------------------------------- parasitics

    set spef [spef_file $signoff $corner]
    set stream [open $spef]
    set divider ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    if {$divider eq ""} {
      error "no *DIVIDER line in $spef"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /

    # The design is timed before its endpoints are listed, in the same order
    # as in the sign-off session.
    sta::worst_slack_cmd max

    # ---------------------------------------------------------------- endpoints

    foreach check $checks {
      set side [dict get {setup max hold min} $check]
      set worst {}
      foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 \
                     -endpoint_path_count 1 -slack_max $margin] {
        set slack [expr {[$end slack] * 1e9}]
        if {$slack >= $margin} continue
        set name [get_full_name [$end pin]]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
          dict set worst $name [list $slack $end]
        }
      }
      dict for {name entry} $worst {
        lassign $entry slack end
        set start [get_property $end startpoint]
        puts [join [list endpoint $check [kind_of $start [$end pin]] [format %.6f $slack] \
          [launch_edge $end] [capture_edge $end] [get_full_name $start] $name] \t]
      }

      # Counted again from the endpoint slacks, apart from the path search
      set below 0
      foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && $slack < $margin} {
          incr below
        }
      }
      puts [join [list count $check [sta::endpoint_violation_count $side] $below \
        [ns [sta::total_negative_slack_cmd $side]]] \t]
    }
    puts "session\t$corner\tdone"
  } message]} {
    fail "$corner: $message"
  }
  exit 0
}

# ================================================================ all sessions

proc read_session {log corner} {
  set stream [open $log]
  set lines [split [read $stream] "\n"]
  close $stream
  set rows {}
  set counts {}
  set done 0
  foreach line $lines {
    set fields [split $line \t]
    switch -regexp -- $line {
      {^endpoint\t} {
        lassign $fields - check kind slack launch capture start end
        if {[llength $fields] != 8 || $check ni {setup hold} || $kind ni $::kinds
            || ![string is double -strict $slack] || $start eq "" || $end eq ""} {
          error "$corner: unparsed line '$line'"
        }
        dict lappend rows $check [lrange $fields 2 end]
      }
      {^count\t} {
        lassign $fields - check violations below tns
        if {[llength $fields] != 5 || $check ni {setup hold} || ![string is integer -strict $violations]
            || ![string is integer -strict $below] || ![string is double -strict $tns]} {
          error "$corner: unparsed line '$line'"
        }
        dict set counts $check [list $violations $below $tns]
      }
      {^session\t} {
        if {$line ne "session\t$corner\tdone"} {
          error "$corner: unparsed line '$line'"
        }
        set done 1
      }
      {^CLASSES FAIL: } {
        error [string range $line 14 end]
      }
      {^(\[ERROR|Error)} {
        error "$corner: $line"
      }
    }
  }
  if {!$done} {
    error "$corner: the session ended early, see $log"
  }
  list $rows $counts
}

if {[catch {
  set signoff [file normalize [expr {[info exists ::argv] && [llength $::argv] ? [lindex $::argv 0]
                                     : [env NSD_SIGNOFF_DIR [file join $root build signoff guarana_nsd]]}]]
  set out     [file normalize [env NSD_OUT [file join $root build slack_classes]]]
  set mode    [env NSD_MODE func]
  set margin  [env NSD_CLASSES_MARGIN 0]
  set threads [env NSD_THREADS 2]
  set setup_corners [env NSD_SETUP_CORNERS ss_100C_1v60]
  set hold_corners  [env NSD_HOLD_CORNERS "ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"]

  if {![string is double -strict $margin] || $margin < 0} {
    error "NSD_CLASSES_MARGIN '$margin' is not a slack of 0 ns or more"
  }
  set corners [lsort -unique [concat $setup_corners $hold_corners]]
  if {![llength $corners]} {
    error "no corner given (NSD_SETUP_CORNERS, NSD_HOLD_CORNERS)"
  }

  # ---------------------------------------------------------------- inputs

  require_file [file join $signoff layout final.odb]
  foreach corner $corners {
    require_file [cell_library $corner]
    require_file [file join $signoff timing $mode $corner effective.sdc]
    spef_file $signoff $corner
    sram_libraries $signoff $mode $corner
  }
  file mkdir $out
  puts "slack_classes: $signoff, mode $mode"
  puts "slack_classes: endpoints with slack below $margin ns, setup at [join $setup_corners {, }], hold at [join $hold_corners {, }]"

  # ---------------------------------------------------------------- sessions

  set results {}
  foreach corner $corners {
    set checks {}
    if {$corner in $setup_corners} { lappend checks setup }
    if {$corner in $hold_corners}  { lappend checks hold }
    set log [file join $out ${mode}_$corner.log]
    set ::env(NSD_SIGNOFF_DIR)    $signoff
    set ::env(NSD_MODE)           $mode
    set ::env(NSD_CLASSES_CORNER) $corner
    set ::env(NSD_CLASSES_CHECKS) $checks
    set ::env(NSD_CLASSES_MARGIN) $margin
    set started [clock seconds]
    catch {exec timeout 3600 openroad -no_init -no_splash -threads $threads -exit $script >& $log}
    unset ::env(NSD_CLASSES_CORNER) ::env(NSD_CLASSES_CHECKS)
    puts "slack_classes: $corner session took [expr {[clock seconds] - $started}] s"
    lassign [read_session $log $corner] rows counts
    foreach check $checks {
      if {![dict exists $counts $check]} {
        error "$corner: no $check count in $log"
      }
      dict set results $check $corner [list [expr {[dict exists $rows $check] ? [dict get $rows $check] : {}}] \
                                            [dict get $counts $check]]
    }
  }

  # ---------------------------------------------------------------- tables

  set summary [open [file join $out classes.tsv] w]
  set listing [open [file join $out endpoints.tsv] w]
  puts $summary [join {mode corner check kind count worst_ns tns_ns half_cycle worst_start worst_end} \t]
  puts $listing [join {mode corner check kind slack_ns launch capture start end} \t]
  set failures {}
  set totals {setup 0 hold 0}
  foreach check {setup hold} checked [list $setup_corners $hold_corners] {
    foreach corner $checked {
      lassign [dict get $results $check $corner] rows count
      lassign $count violations below tns
      set rows [lsort -real -index 1 $rows]
      puts ""
      puts [format "%s, %s %s: %d endpoints below %s ns, OpenSTA counts %d violating endpoints, TNS %.3f ns" \
        $check $mode $corner [llength $rows] $margin $violations $tns]
      puts [format "  %-20s %6s %10s %10s %10s  %s" kind count "worst ns" "TNS ns" "half cycle" "worst path"]

      set sum 0
      set sum_tns 0.0
      foreach {kind label test} $rules {
        set members [lsearch -all -inline -index 0 -exact $rows $kind]
        set number [llength $members]
        set negative 0.0
        set half 0
        foreach member $members {
          lassign $member - slack launch capture start end
          set negative [expr {$negative + min($slack, 0.0)}]
          if {$launch ne "none" && $capture ne "none" && [lindex $launch end] ne [lindex $capture end]} {
            incr half
          }
          puts $listing [join [list $mode $corner $check {*}$member] \t]
        }
        incr sum $number
        set sum_tns [expr {$sum_tns + $negative}]
        if {$number} {
          lassign [lindex $members 0] - slack - - start end
          puts [format "  %-20s %6d %10.3f %10.3f %10d  %s -> %s" $label $number $slack $negative $half $start $end]
          puts $summary [join [list $mode $corner $check $kind $number $slack [format %.6f $negative] $half $start $end] \t]
        } else {
          puts [format "  %-20s %6d %10s %10s %10s" $label 0 - - -]
          puts $summary [join [list $mode $corner $check $kind 0 {} 0 0 {} {}] \t]
        }
        if {$kind eq "other" && $number} {
          puts "  five worst of other:"
          foreach member [lrange $members 0 4] {
            lassign $member - slack - - start end
            puts [format "  %38.3f  %s -> %s" $slack $start $end]
          }
        }
      }
      set worst [expr {[llength $rows] ? [format %.3f [lindex $rows 0 1]] : "-"}]
      puts [format "  %-20s %6d %10s %10.3f" total $sum $worst $sum_tns]

      # ---------------------------------------------------------------- counts

      if {$sum != $below} {
        lappend failures "$check $corner: the kinds hold $sum endpoints, the endpoint slacks give $below below $margin ns"
      }
      if {$margin == 0 && $sum != $violations} {
        lappend failures "$check $corner: the kinds hold $sum endpoints, OpenSTA counts $violations violating"
      }
      # Slacks are printed to 1 fs, so the sum may drift by that much per endpoint.
      if {abs($sum_tns - $tns) > 1e-6 * ([llength $rows] + 1)} {
        lappend failures [format "%s %s: the kinds total %.6f ns of negative slack, OpenSTA %.6f ns" $check $corner $sum_tns $tns]
      }
      dict incr totals $check $sum
    }
  }
  close $summary
  close $listing
  puts ""
  puts "slack_classes: tables in [file join $out classes.tsv], endpoints in [file join $out endpoints.tsv]"
  if {[llength $failures]} {
    error [join $failures "; "]
  }
} message]} {
  fail $message
}
puts "CLASSES DONE [dict get $totals setup] setup endpoints, [dict get $totals hold] hold endpoints"
exit 0

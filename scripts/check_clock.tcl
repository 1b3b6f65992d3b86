# ============================================================================
# check_clock.tcl : clock skew and insertion delay per corner and mode
# ============================================================================

source [file join [file dirname [info script]] layout_rules.tcl]

set script    [file normalize [info script]]
set skew_max  0.6
set delay_max 3.5

# Corner name of a standard-cell Liberty file (sky130_fd_sc_hd__ss_100C_1v60.lib)
proc corner_of {lib} {
  if {![regexp {__([^_]+_[^_]+_[^_.]+)\.lib$} [file tail $lib] -> corner]} {
    error "no corner in the Liberty name '[file tail $lib]'"
  }
  return $corner
}

# A clock transition limit of the SDC, as set_max_transition -clock_path or
# on clock objects, or "" where the SDC sets none
proc clock_slew_limit {sdc} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set limit ""
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> words]} continue
    if {![regexp {\-clock_path|get_clocks|all_clocks} $words]} continue
    if {![regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $words -> value]} {
      error "[file tail $sdc]: no value in '[string trim $line]'"
    }
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
  }
  return $limit
}


# ================================================================ one session

# With NSD_CLOCK_MODE set, the script times one mode at one corner and prints
# one 'sinks' line per clock. Corners are timed in sessions of their own,
# since latencies of several corners in one session mix.
if {[env NSD_CLOCK_MODE] ne ""} {
  run_check clock {
    set mode   [env NSD_CLOCK_MODE]
    set lib    [env NSD_CLOCK_LIB]
    set corner [corner_of $lib]

    # ---------------------------------------------------------------- design

    set srams [glob -nocomplain [file join [env NSD_VIEWS] *.lib]]
    if {![llength $srams]} {
      error "no SRAM Liberty in '[env NSD_VIEWS]'"
    }
    read_liberty [require_file $lib]
    foreach sram $srams {
      read_liberty $sram
    }
    read_db [require_file [env NSD_DB]]
    set sdc [require_file [file join [env NSD_SDC_DIR] $mode.sdc]]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate

    # ---------------------------------------------------------------- parasitics

    set platform [file join [env FLOW_HOME] platforms sky130hd]
    switch [env NSD_PARASITICS spef] {
      spef {
        set spef [require_file [file join [env NSD_SPEF_DIR] $corner.spef]]
        set extracted [env NSD_SPEF_DB [env NSD_DB]]
        if {[file mtime $spef] < [file mtime [require_file $extracted]]} {
          error "$spef is older than $extracted"
        }
        set stream [open $spef]
        set divider "/"
        while {[gets $stream line] >= 0} {
          if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        }
        close $stream
        # The sign-off extraction writes a flat design with '|' as divider,
        # because a slash is part of a flat instance name.
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
      }
      placement {
        source [require_file $platform/setRC.tcl]
        # The trunks are routed on met4 and met5, as the clock tree stage
        # estimates them.
        set_wire_rc -clock -layer met4
        estimate_parasitics -placement
      }
      global_routing {
        source [require_file $platform/setRC.tcl]
        source [require_file [file join [env NSD_HOOKS] route_layers.tcl]]
        global_route -allow_congestion
        estimate_parasitics -global_routing
      }
      default {
        error "NSD_PARASITICS is '[env NSD_PARASITICS]', not spef, placement or global_routing"
      }
    }

    # ---------------------------------------------------------------- sinks

    # Register and SRAM clock pins. Clock gates are not sinks of the tree.
    set sinks {}
    foreach pin [all_registers -clock_pins] {
      set cell [[$pin instance] cell]
      if {[string match *dlclkp* [$cell name]]} continue
      lappend sinks $pin [expr {[string match sky130_sram_* [$cell name]] ? "sram" : "register"}]
    }

    # ---------------------------------------------------------------- arrivals

    # Latest arrival of each clock's rising source edge at a pin, at either
    # transition of the pin, as clock -> seconds
    proc arrivals {pin} {
      set found {}
      set vertex [lindex [$pin vertices] 0]
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
          set time [$path arrival]
          if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
          }
        }
        $paths finish
      }
      return $found
    }

    sta::worst_slack_cmd max
    set figures {}
    set unclocked {}
    foreach {pin kind} $sinks {
      set found [arrivals $pin]
      if {![dict size $found]} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      dict for {clock time} $found {
        if {![dict exists $figures $clock]} {
          dict set figures $clock [list 0 0 1e9 "" -1e9 "" 0.0]
        }
        lassign [dict get $figures $clock] registers srams first first_pin last last_pin slew
        if {$kind eq "sram"} { incr srams } else { incr registers }
        if {$time < $first} {
          set first $time
          set first_pin [get_full_name $pin]
        }
        if {$time > $last} {
          set last $time
          set last_pin [get_full_name $pin]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        dict set figures $clock [list $registers $srams $first $first_pin $last $last_pin $slew]
      }
    }

    # ---------------------------------------------------------------- output

    foreach clock {clk hclk} {
      if {![dict exists $figures $clock]} {
        error "no register or SRAM clock pin reached by $clock"
      }
      lassign [dict get $figures $clock] registers srams first first_pin last last_pin slew
      puts [format "sinks %s %s %s %d %d %.4f %.4f %.4f %s %s" $mode $corner $clock $registers $srams \
        [expr {$first * 1e9}] [expr {$last * 1e9}] $slew $first_pin $last_pin]
    }
    puts "unclocked $mode $corner [llength $unclocked] [lrange $unclocked 0 4]"
    exit 0
  }
}

# ================================================================ all sessions

run_check clock {
  set modes [env NSD_MODES "func shift"]
  set libs  [env NSD_CORNER_LIBS]
  set out   [env NSD_OUT [pwd]]
  if {![llength $libs]} {
    error "no corner Liberty files given (NSD_CORNER_LIBS)"
  }
  set corners [lmap lib $libs {corner_of $lib}]
  file mkdir $out
  puts "clock: [env NSD_DB]"
  if {[env NSD_PARASITICS spef] eq "spef"} {
    puts "clock: parasitics from [env NSD_SPEF_DIR]/<corner>.spef"
  } else {
    puts "clock: parasitics estimated from the [string map {_ " "} [env NSD_PARASITICS]]"
  }
  puts "clock: corners [join $corners {, }], the SRAM Liberty is typical only and stands at every corner"
  puts "clock: propagated clocks, derates of the SDC removed"

  # ---------------------------------------------------------------- sessions

  set rows {}
  set broken {}
  set unclocked 0
  foreach mode $modes {
    foreach lib $libs corner $corners {
      set log [file join $out clock_${mode}_$corner.log]
      set ::env(NSD_CLOCK_MODE) $mode
      set ::env(NSD_CLOCK_LIB)  $lib
      set status [catch {exec timeout 3600 openroad -no_init -threads 4 -exit $script >& $log}]
      unset ::env(NSD_CLOCK_MODE) ::env(NSD_CLOCK_LIB)
      set stream [open $log]
      set lines [split [read $stream] "\n"]
      close $stream
      set found 0
      foreach line $lines {
        if {[regexp {^sinks (\S+) (\S+) (\S+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line \
               -> m c clock registers srams first last slew first_pin last_pin]} {
          dict set rows [list $m $c $clock] [list $registers $srams $first $last $slew $first_pin $last_pin]
          incr found
        } elseif {[regexp {^unclocked \S+ \S+ (\d+) ?(.*)$} $line -> count names] && $count} {
          puts "clock: $mode $corner: $count register clock pins reached by no clock, as $names"
          incr unclocked $count
        }
      }
      if {$status || $found != 2} {
        set reason [lindex [lsearch -all -inline -regexp $lines {^CHECK |ERROR|Error}] end]
        lappend broken "$mode $corner session failed ([expr {$reason eq "" ? "see $log" : $reason}])"
      }
    }
  }
  if {[llength $broken]} {
    error [join $broken "; "]
  }

  # ---------------------------------------------------------------- figures

  puts "clock: latest arrival of the rising edge at each sink, ns; skew is their spread, insertion delay their maximum"
  puts [format "clock: %-6s %-13s %-5s %9s %6s %9s %9s %7s %10s" \
    mode corner clock registers srams earliest latest skew "slew max"]
  set failures {}
  set over_skew  {}
  set over_delay {}
  foreach clock {clk hclk} {
    foreach mode $modes {
      foreach corner $corners {
        lassign [dict get $rows [list $mode $corner $clock]] registers srams first last slew first_pin last_pin
        set skew [expr {$last - $first}]
        puts [format "clock: %-6s %-13s %-5s %9d %6d %9.3f %9.3f %7.3f %10.3f" \
          $mode $corner $clock $registers $srams $first $last $skew $slew]
        dict set table $clock $corner $mode [list $skew $last]
        if {$clock ne "clk"} continue
        puts "clock:        earliest at $first_pin, latest at $last_pin"
        if {!$registers || !$srams} {
          lappend failures "$mode $corner: clk reaches $registers register and $srams SRAM clock pins"
        }
        if {$skew > $skew_max} {
          lappend over_skew [list $skew "$mode $corner"]
        }
        if {$last > $delay_max} {
          lappend over_delay [list $last "$mode $corner"]
        }
      }
    }
  }

  # ---------------------------------------------------------------- table

  foreach clock {clk hclk} {
    set limits [expr {$clock eq "clk" ? [format "limits %.1f / %.1f ns" $skew_max $delay_max] : "not judged"}]
    puts "clock: $clock skew / insertion delay (ns), $limits"
    puts [format "clock:   %-13s%s" corner [join [lmap mode $modes {format " %-17s" $mode}] ""]]
    foreach corner $corners {
      set cells {}
      foreach mode $modes {
        lassign [dict get $table $clock $corner $mode] skew last
        lappend cells [format " %-17s" [format "%.3f / %.3f" $skew $last]]
      }
      puts [format "clock:   %-13s%s" $corner [join $cells ""]]
    }
  }

  # ---------------------------------------------------------------- clock slew

  foreach mode $modes {
    set limit [clock_slew_limit [file join [env NSD_SDC_DIR] $mode.sdc]]
    if {$limit eq ""} {
      puts "clock: $mode.sdc sets no clock transition limit, so clock slew is not judged"
      continue
    }
    foreach corner $corners {
      set slew [lindex [dict get $rows [list $mode $corner clk]] 4]
      puts [format "clock: %s %s clk sink slew %.3f ns, SDC limit %.3f ns" $mode $corner $slew $limit]
      if {$slew > $limit} {
        lappend failures [format "clk sink slew %.3f ns over the SDC's %.3f ns (%s %s)" $slew $limit $mode $corner]
      }
    }
  }

  # ---------------------------------------------------------------- verdict

  if {$unclocked} {
    lappend failures "$unclocked register clock pins reached by no clock"
  }
  set cases [expr {[llength $modes] * [llength $corners]}]
  foreach name {skew "insertion delay"} over [list $over_skew $over_delay] limit [list $skew_max $delay_max] {
    if {![llength $over]} continue
    lassign [lindex [lsort -real -decreasing -index 0 $over] 0] worst where
    lappend failures [format "clk %s over %.1f ns in %d of %d corners and modes, worst %.3f ns (%s)" \
      $name $limit [llength $over] $cases $worst $where]
  }
  verdict clock $failures
}

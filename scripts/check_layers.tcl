# ============================================================================
# check_layers.tcl : routing layers of clock trunks and other nets
# ============================================================================

source [file join [file dirname [info script]] layout_rules.tcl]

# A trunk wire below met4 counts as the via stack down to a pin (a stub)
# when it stays within this distance of a pin shape of its net.
set stub_limit 2.0

# Faults by kind, each printed with up to ten examples
set faults {}

proc fault {kind text} {
  global faults
  dict lappend faults $kind $text
}

proc fault_count {kind} {
  global faults
  expr {[dict exists $faults $kind] ? [llength [dict get $faults $kind]] : 0}
}

# How far, in database units, a box reaches beyond the nearest of some boxes
proc reach {box boxes} {
  lassign $box x0 y0 x1 y1
  set best ""
  foreach pin $boxes {
    lassign $pin left bottom right top
    set out [expr {max(0, $left - $x0, $x1 - $right, $bottom - $y0, $y1 - $top)}]
    if {$best eq "" || $out < $best} {
      set best $out
    }
  }
  return $best
}

run_check layers {
  load_design
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # ---------------------------------------------------------------- trunk nets

  # Nets on the pins of the trunk buffers and delay cells, which takes in the
  # clock ports and the root gates that feed them
  lassign [trunk_nets $block] trunks cells
  set ports   0
  set gates   0
  set buffers 0
  set delays  0
  dict for {name driver} $trunks {
    switch -glob -- $driver {
      "port *"      { incr ports }
      "root gate *" { incr gates }
    }
  }
  foreach inst $cells {
    if {[string match *clock_trunk_delay_* [$inst getName]]} {
      incr delays
    } else {
      incr buffers
    }
  }
  puts "layers: [dict size $trunks] trunk nets: $ports clock ports, $gates root gates, $buffers trunk buffers, $delays delay cells"

  # ---------------------------------------------------------------- trunk loads

  set registers 0
  set macro_pins 0
  foreach name [dict keys $trunks] {
    foreach iterm [[$block findNet $name] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[$master isBlock]} {
        incr macro_pins
      } elseif {[$master isSequential] && ![is_clock_gate $master]} {
        incr registers
      }
    }
  }

  # ---------------------------------------------------------------- trunk shapes

  set upper   0
  set vias    0
  set routed  0
  set stubs   0
  set longest {0 ""}
  set worst   0.0
  foreach name [dict keys $trunks] {
    set net [$block findNet $name]
    set shapes [concat [wire_shapes $net] [special_shapes $net]]
    if {![llength $shapes]} {
      fault unrouted "trunk net $name ([dict get $trunks $name])"
      continue
    }
    incr routed

    # Pin shapes of the net: cell and macro pins, and the port pins
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    foreach shape $shapes {
      lassign $shape layer via x0 y0 x1 y1
      if {$via} {
        incr vias
        continue
      }
      if {$layer in {met4 met5}} {
        incr upper
        continue
      }
      set out [expr {double([reach [list $x0 $y0 $x1 $y1] $pins]) / $dbu}]
      set where [format "trunk net %s: %s wire (%.3f %.3f) (%.3f %.3f), %.3f um from its nearest pin" \
        $name $layer [um $x0] [um $y0] [um $x1] [um $y1] $out]
      if {$out > $stub_limit} {
        fault stub $where
        set worst [expr {max($worst, $out)}]
      } else {
        incr stubs
        if {$out >= [lindex $longest 0]} {
          set longest [list $out $where]
        }
      }
    }
  }

  # ---------------------------------------------------------------- other nets

  # Signals and the leaf clock nets below the gates stay on met1 to met4. The
  # li1 landing of a via to a cell pin is part of the pin, not routing.
  set starts {}
  foreach name [dict keys $trunks] {
    lappend starts [$block findNet $name]
  }
  set clocks [clock_nets_from $starts]
  set others {signal 0 clock 0}
  set over   {signal 0 clock 0}
  set boundary 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunks [$net getName]]} continue
    if {![net_in_scope $net]} {
      incr boundary
      continue
    }
    set shapes [concat [wire_shapes $net] [special_shapes $net]]
    if {![llength $shapes]} continue
    set kind [expr {[dict exists $clocks [$net getName]] ? "clock" : "signal"}]
    dict incr others $kind
    foreach shape $shapes {
      lassign $shape layer via x0 y0 x1 y1
      if {$layer in {met1 met2 met3 met4} || ($via && $layer eq "li1")} continue
      dict incr over $kind
      fault layer [format "%s net %s: %s %s at (%.3f, %.3f)" $kind [$net getName] \
        $layer [expr {$via ? "via" : "wire"}] [um $x0] [um $y0]]
    }
  }

  # ---------------------------------------------------------------- figures

  puts "layers: trunk nets routed: $routed of [dict size $trunks], $upper wires on met4 and met5, $vias via layers"
  puts [format "layers: trunk wires below met4 within %.1f um of a pin of their net (stubs): %d, beyond it: %d" \
    $stub_limit $stubs [fault_count stub]]
  if {$stubs} {
    puts [format "layers: longest stub reach %.3f um, %s" {*}$longest]
  }
  puts "layers: register clock pins on trunk nets: $registers, SRAM pins on trunk nets: $macro_pins (not judged)"
  puts "layers: routed signal nets: [dict get $others signal], shapes outside met1 to met4: [dict get $over signal]"
  puts "layers: routed leaf clock nets: [dict get $others clock], shapes outside met1 to met4: [dict get $over clock]"
  if {![whole_design]} {
    puts "layers: $boundary nets not wholly inside the block '[scope_pattern]', not judged"
  }
  dict for {kind list} $faults {
    foreach text [lrange $list 0 9] {
      puts "layers:   $kind: $text"
    }
    if {[llength $list] > 10} {
      puts "layers:   $kind: ... [expr {[llength $list] - 10}] more"
    }
  }

  # ---------------------------------------------------------------- verdict

  set failures {}
  if {![dict size $trunks]} {
    lappend failures [format "no trunk net found in %s: %d cells match '%s'" \
      [design_file] [llength $cells] [env NSD_TRUNK_CELLS clock_trunk_*]]
  } elseif {!$buffers} {
    lappend failures "no trunk buffer matches '[env NSD_TRUNK_CELLS clock_trunk_*]' in [design_file]"
  }
  foreach {kind text} [list \
    unrouted "trunk nets without routing" \
    stub     [format "trunk wires below met4 over %.1f um from their pins, worst %.3f um" $stub_limit $worst] \
    layer    "shapes outside met1 to met4 on other nets"] {
    if {[fault_count $kind]} {
      lappend failures "[fault_count $kind] $text"
    }
  }
  if {![dict get $others signal]} {
    lappend failures "no routed signal net in [design_file]"
  }
  verdict layers $failures
}

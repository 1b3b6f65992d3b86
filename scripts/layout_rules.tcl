# ============================================================================
# layout_rules.tcl : shared queries of the layout checks
# ============================================================================

# ---------------------------------------------------------------- verdict

# Runs the body of a check at global level. An error of any kind ends the
# check as a failure, so a check that cannot run never passes.
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "CHECK $name FAIL: error: $message"
    exit 1
  }
}

proc verdict {name failures} {
  if {[llength $failures]} {
    puts "CHECK $name FAIL: [join $failures {; }]"
    exit 1
  }
  puts "CHECK $name PASS"
  exit 0
}

proc env {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "missing file '$path'"
  }
  return $path
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ---------------------------------------------------------------- cell classes

# Fill and tap cells are known by their LEF class. The kit gives decaps the
# plain CORE class, so they are known by name.
proc physical_kind {master} {
  switch [$master getType] {
    CORE_SPACER  { return fill }
    CORE_WELLTAP { return tap }
  }
  if {[regexp {__(lpflow_)?decap} [$master getName]]} {
    return decap
  }
  return ""
}

proc is_clock_gate {master} {
  string match sky130_fd_sc_hd__*dlclkp_* [$master getName]
}

# Root gates as root_gates.tcl places them: every integrated clock gate but
# the enable gates that synthesis adds behind them and their clones
proc is_root_gate {inst} {
  expr {[is_clock_gate [$inst getMaster]] && ![string match *enable_gate_* [$inst getName]]}
}

# Core masters with five or more signal pins, as padding.tcl finds them
proc pin_dense_masters {db} {
  set dense {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {![string match CORE* [$master getType]]} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signals
        }
      }
      if {$signals >= 5} {
        dict set dense [$master getName] 1
      }
    }
  }
  return $dense
}

# Padding that a placement hook sets, as master -> {left right} in sites.
# The hook is sourced with set_placement_padding replaced by a recorder, so
# the check follows the hook's own query instead of a copy of it.
proc hook_padding {hook} {
  rename ::set_placement_padding ::layout_rules_set_padding
  proc ::set_placement_padding {args} {
    set masters {}
    set left  0
    set right 0
    while {[llength $args]} {
      set args [lassign $args option]
      switch -- $option {
        -masters { set args [lassign $args masters] }
        -left    { set args [lassign $args left] }
        -right   { set args [lassign $args right] }
        default  { error "padding hook: set_placement_padding $option is not understood by the check" }
      }
    }
    foreach master $masters {
      dict set ::layout_rules_padding $master [list $left $right]
    }
  }
  set ::layout_rules_padding {}
  set status [catch {uplevel #0 [list source [require_file $hook]]} message]
  rename ::set_placement_padding {}
  rename ::layout_rules_set_padding ::set_placement_padding
  if {$status} {
    error "padding hook [file tail $hook]: $message"
  }
  return $::layout_rules_padding
}

# ---------------------------------------------------------------- area

# Standard-cell and macro area in um2, with a count of the fill, tap and decap
# cells left out and the area of the taps: {cells macros {fill N tap N decap N} taps}
proc cell_area {block} {
  set dbu    [$block getDbUnitsPerMicron]
  set cells  0.0
  set macros 0.0
  set taps   0.0
  set left   {fill 0 tap 0 decap 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind [physical_kind $master]
    if {$kind ne ""} {
      dict incr left $kind
      if {$kind eq "tap"} {
        set taps [expr {$taps + $area}]
      }
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros $left $taps
}

proc core_area {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  expr {double([$core dx]) / $dbu * [$core dy] / $dbu}
}

# Block of a database read on its own, beside the one that openroad holds
proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [require_file $path]
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  $chip getBlock
}

# ---------------------------------------------------------------- clock network

# Nets from the clock ports through buffers, inverters and clock gates (CLK to
# GCLK), as a dict of net name to 1. Registers and macros end the walk.
proc clock_nets {block ports} {
  set found {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net on clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_gate $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set out [$inst findITerm GCLK]
      } elseif {[$master isBlock] || [$master isSequential]} {
        continue
      } else {
        set inputs {}
        set outputs {}
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
          switch [[$other getMTerm] getIoType] {
            INPUT  { lappend inputs $other }
            OUTPUT { lappend outputs $other }
          }
        }
        if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
        set out [lindex $outputs 0]
      }
      if {[$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------- wire shapes

# Metal boxes of a via relative to its origin, per via name
set ::via_metal {}

proc via_metal {via} {
  set key [$via getName]
  if {![dict exists $::via_metal $key]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set ::via_metal $key $boxes
  }
  dict get $::via_metal $key
}

# Metal shapes of a net's routed wire, each as {layer via x0 y0 x1 y1} in
# database units. A via gives one shape per metal layer, with via set to 1.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [via_metal $via] {
          lassign $box layer x0 y0 x1 y1
          lappend shapes [list $layer 1 [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] 0 \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Metal shapes of a net's special wires, in the same form
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach metal [via_metal $via] {
          lassign $metal layer x0 y0 x1 y1
          lappend shapes [list $layer 1 [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# ---------------------------------------------------------------- reserved tracks

# Every fifth track of the block's met4 grid, from its first, belongs to the
# chip. As reserved_tracks.tcl blocks them, each runs from the south to the
# north die edge except where an SRAM stands. Returns {origin period half
# tracks step}, where tracks maps each centre x to its open spans {{y0 y1} ...}.
proc reserved_tracks {block} {
  set met4 [[[ord::get_db] getTech] findLayer met4]
  set grid [$block findTrackGrid $met4]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    error "the block has no single met4 track pattern in x"
  }
  lassign [$grid getGridPatternX 0] origin count step
  set period [expr {5 * $step}]
  set half   [expr {[$met4 getWidth] / 2}]
  set die    [$block getDieArea]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  set tracks {}
  for {set index 0} {$index < $count} {incr index 5} {
    set x [expr {$origin + $index * $step}]
    if {$x + $half > [$die xMax]} break
    set covered {}
    foreach box $macros {
      if {[$box xMin] < $x + $half && $x - $half < [$box xMax]} {
        lappend covered [list [$box yMin] [$box yMax]]
      }
    }
    set spans {}
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {$low > $y} {
        lappend spans [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < [$die yMax]} {
      lappend spans [list $y [$die yMax]]
    }
    dict set tracks $x $spans
  }
  list $origin $period $half $tracks $step
}

# ---------------------------------------------------------------- padding

# Looks at the padding sites on each side of every placed cell of a padded
# master. Padding maps a master to its sites, one figure for both sides or
# {left right}. Fill and decap cells may stand in the padding, since the
# final database puts them into every free site. Any other cell there or over
# the cell itself takes the padding, taps included, as the detailed placer
# keeps padding clear of the fixed taps. Returns {checked rows filled open
# faults taps}, where open counts sides with no cell beyond them in the row
# and faults holds one line per cell in the way.
proc padding_sites {block padding} {
  set rows [$block getRows]
  if {![llength $rows]} {
    error "the block has no rows"
  }
  set site [[[lindex $rows 0] getSite] getWidth]

  # Placed core cells of each row, by the row's y
  set cells {}
  set widest 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set widest [expr {max($widest, [$box getDX])}]
  }

  set checked 0
  set filled  0
  set open    0
  set faults  {}
  set taps    0
  dict for {y row} $cells {
    set row   [lsort -integer -index 0 $row]
    set count [llength $row]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $row $i] x0 x1 inst
      set name [[$inst getMaster] getName]
      if {![dict exists $padding $name]} continue
      lassign [dict get $padding $name] left right
      if {$right eq ""} {
        set right $left
      }
      incr checked
      set low  [expr {$x0 - $left * $site}]
      set high [expr {$x1 + $right * $site}]
      foreach step {-1 1} {
        set j [expr {$i + $step}]
        if {$j < 0 || $j >= $count} {
          incr open
        }
        for {} {$j >= 0 && $j < $count} {incr j $step} {
          lassign [lindex $row $j] other_x0 other_x1 other
          if {$step < 0 && $other_x0 + $widest <= $low} break
          if {$step > 0 && $other_x0 >= $high} break
          if {$other_x0 >= $high || $other_x1 <= $low} continue
          set kind [physical_kind [$other getMaster]]
          if {$kind in {fill decap}} {
            incr filled
            continue
          }
          if {$kind eq "tap"} {
            incr taps
          }
          set side [expr {$other_x0 < $x0 ? "west" : "east"}]
          lappend faults [format "%s (%s) has %s (%s) on its %s side at (%.2f, %.2f)" \
            [$inst getName] $name [$other getName] \
            [[$other getMaster] getName] $side [um $x0] [um $y]]
        }
      }
    }
  }
  list $checked [dict size $cells] $filled $open $faults $taps
}

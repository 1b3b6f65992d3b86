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

# ---------------------------------------------------------------- design

# Reads NSD_DB, or NSD_DEF with the LEF files in NSD_LEFS, technology LEF
# first. Returns the file's name for the messages.
proc load_design {} {
  set def [env NSD_DEF]
  if {$def eq ""} {
    read_db [require_file [env NSD_DB]]
    set ::design_file [file tail [env NSD_DB]]
  } else {
    set lefs [env NSD_LEFS]
    if {![llength $lefs]} {
      error "NSD_DEF is set but NSD_LEFS names no LEF file"
    }
    foreach lef $lefs {
      read_lef [require_file $lef]
    }
    read_def [require_file $def]
    set ::design_file [file tail $def]
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "$::design_file holds no design"
  }
  return $::design_file
}

proc design_file {} {
  return $::design_file
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ---------------------------------------------------------------- block scope

# In a chip database the block's cells are those whose names match the glob
# NSD_SCOPE (u_nsd/* for example). A net is the block's when it has cell
# pins and all of them are the block's, so nets that cross the boundary are
# left to the chip. Without NSD_SCOPE the whole database is the block.
proc scope_pattern {} {
  env NSD_SCOPE *
}

proc whole_design {} {
  expr {[scope_pattern] eq "*"}
}

proc in_scope {inst} {
  expr {[whole_design] || [string match [scope_pattern] [$inst getName]]}
}

proc net_in_scope {net} {
  if {[whole_design]} {
    return 1
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {![in_scope [$iterm getInst]]} {
      return 0
    }
  }
  expr {[llength $iterms] > 0}
}

# Block outline in database units: NSD_OUTLINE (x0 y0 x1 y1 in um) when the
# block is part of a chip database, the die area otherwise
proc block_outline {block} {
  set outline [env NSD_OUTLINE]
  if {$outline eq ""} {
    if {![whole_design]} {
      error "a chip database needs the block outline (--outline or NSD_OUTLINE)"
    }
    set die [$block getDieArea]
    return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
  if {[llength $outline] != 4} {
    error "NSD_OUTLINE '$outline' is not x0 y0 x1 y1"
  }
  set dbu [$block getDbUnitsPerMicron]
  set box {}
  foreach value $outline {
    if {![string is double -strict $value]} {
      error "NSD_OUTLINE '$outline' is not x0 y0 x1 y1 in um"
    }
    lappend box [expr {round($value * $dbu)}]
  }
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    error "NSD_OUTLINE '$outline' is empty"
  }
  return $box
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
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net on clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  clock_nets_from $nets
}

# The same walk from a list of nets
proc clock_nets_from {nets} {
  set found {}
  set queue $nets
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

# ---------------------------------------------------------------- clock trunks

# Trunk nets are the block's nets on any pin of a trunk cell, a cell whose
# name matches NSD_TRUNK_CELLS (clock_trunk_* by default). These are the
# clock port and root gate nets that feed the trunk buffers, and every net
# that the trunk buffers and delay cells drive, up to the enable gates and
# the clock_leaf_* buffers. NSD_TRUNK_NETS adds nets by a glob of their
# names. Returns {nets cells}, where nets maps each name to its driver.
proc trunk_nets {block} {
  set pattern [env NSD_TRUNK_CELLS clock_trunk_*]
  set extra   [env NSD_TRUNK_NETS]
  set cells {}
  set nets  {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![in_scope $inst]} continue
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![net_in_scope $net]} continue
      dict set nets [$net getName] $net
    }
  }
  if {$extra ne ""} {
    foreach net [$block getNets] {
      if {[string match $extra [$net getName]] && [net_in_scope $net]} {
        dict set nets [$net getName] $net
      }
    }
  }

  set described {}
  dict for {name net} $nets {
    set driver "no driver"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_gate [$inst getMaster]]} {
        set driver "root gate [$inst getName]"
      } elseif {[string match $pattern [$inst getName]]} {
        set driver "trunk cell [$inst getName]"
      } else {
        set driver "cell [$inst getName]"
      }
    }
    dict set described $name $driver
  }
  list $described $cells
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

# Met4 tracks lie at x = 0.46 + 0.92 i um from the block's west edge, and
# every fifth, from i = 0, belongs to the chip. As reserved_tracks.tcl blocks
# them, each runs from the south to the north edge of the block except where
# one of its SRAMs stands. Returns {origin period half tracks step}, where
# tracks maps each centre x to its open spans {{y0 y1} ...}.
proc reserved_tracks {block} {
  set met4   [[[ord::get_db] getTech] findLayer met4]
  set dbu    [$block getDbUnitsPerMicron]
  lassign [block_outline $block] left bottom right top
  set step   [expr {round(0.92 * $dbu)}]
  set period [expr {5 * $step}]
  set origin [expr {$left + round(0.46 * $dbu)}]
  set half   [expr {[$met4 getWidth] / 2}]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [in_scope $inst]} {
      lappend macros [$inst getBBox]
    }
  }

  set tracks {}
  for {set x $origin} {$x + $half <= $right} {incr x $period} {
    set covered {}
    foreach box $macros {
      if {[$box xMin] < $x + $half && $x - $half < [$box xMax] &&
          [$box yMin] < $top && $bottom < [$box yMax]} {
        lappend covered [list [$box yMin] [$box yMax]]
      }
    }
    set spans {}
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {$low > $y} {
        lappend spans [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $top} {
      lappend spans [list $y $top]
    }
    dict set tracks $x $spans
  }
  list $origin $period $half $tracks $step
}

# Met4 track pattern of the database in x, as {origin count step}
proc met4_track_grid {block} {
  set met4 [[[ord::get_db] getTech] findLayer met4]
  set grid [$block findTrackGrid $met4]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    error "the database has no single met4 track pattern in x"
  }
  $grid getGridPatternX 0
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
      if {![dict exists $padding $name] || ![in_scope $inst]} continue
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

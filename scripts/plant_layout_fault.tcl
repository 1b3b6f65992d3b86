# ============================================================================
# plant_layout_fault.tcl : copy of a database with one planted fault
# ============================================================================

# NSD_FAULT names the check whose rule the copy breaks. The copy is written
# to NSD_OUT, and that check must fail on it.

source [file join [file dirname [info script]] layout_rules.tcl]

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Appends one straight wire on a layer to a net's routing
proc plant_wire {net layer x0 y0 x1 y1} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [[[ord::get_db] getTech] findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts [format "planted: %s wire on net %s from (%.3f, %.3f) to (%.3f, %.3f)" \
    $layer [$net getName] [um $x0] [um $y0] [um $x1] [um $y1]]
}

# A net with a driver and a load, no port and no clock
proc signal_net {block clocks} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clocks [$net getName]]} continue
    if {[llength [$net getITerms]] >= 2 && ![llength [$net getBTerms]]} {
      return $net
    }
  }
  error "no signal net found"
}

# ---------------------------------------------------------------- utilization

# Unplaced buffers are added until cells, taps and macros fill 75% of the core.
proc plant_utilization {block clocks} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  set dbu [$block getDbUnitsPerMicron]
  lassign [cell_area $block] cells macros left taps
  set core [core_area $block]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set count [expr {int(ceil((0.75 * $core - $cells - $taps - $macros) / $area))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master planted_area_$index
  }
  puts [format "planted: %d instances of %s, %.0f um2, on a core of %.0f um2" \
    $count [$master getName] [expr {$count * $area}] $core]
}

# ---------------------------------------------------------------- clock

# Six delay cells are put in series ahead of the clock pin of one clk
# register, which makes it late by several nanoseconds at every corner.
proc plant_clock {block clocks} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
  set hclk [clock_nets $block hclk]
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clocks [$net getName]] || [dict exists $hclk [$net getName]]} continue
    set box [$inst getBBox]
    for {set index 0} {$index < 6} {incr index} {
      set cell [odb::dbInst_create $block $master planted_delay_$index]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block planted_delay_${index}_clock]
      $delayed setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $delayed
      set net $delayed
    }
    $iterm disconnect
    $iterm connect $net
    puts "planted: six [$master getName] ahead of [$inst getName]/CLK"
    return
  }
  error "no scan flop on clk found"
}

# ---------------------------------------------------------------- tracks

# Three reserved tracks near the die centre get a signal wire on the centre
# line, a clock wire that covers it with its edge alone, and a supply strap.
proc plant_tracks {block clocks} {
  set die [$block getDieArea]
  lassign [reserved_tracks $block] origin period half tracks
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set x [expr {$origin + (($middle - $origin) / $period) * $period}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  set length [dbu 20.0]
  foreach step {0 1 2} {
    set track [expr {$x + $step * $period}]
    set open 0
    foreach span [dict get $tracks $track] {
      lassign $span low high
      if {$low <= $y && $y + $length <= $high} {
        set open 1
      }
    }
    if {!$open} {
      error "the reserved track at [um $track] um is not open at the die centre"
    }
  }

  plant_wire [signal_net $block $clocks] met4 $x $y $x [expr {$y + $length}]

  set leaf [[$block findBTerm clk] getNet]
  foreach name [dict keys $clocks] {
    set net [$block findNet $name]
    if {![llength [$net getBTerms]] && [$net getWire] ne "NULL"} {
      set leaf $net
      break
    }
  }
  set edge [expr {$x + $period + $half - 10}]
  plant_wire $leaf met4 $edge $y $edge [expr {$y + $length}]

  set supply "NULL"
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
      set supply $net
      break
    }
  }
  if {$supply eq "NULL"} {
    error "no power net found"
  }
  set strap [expr {$x + 2 * $period}]
  set swire [odb::dbSWire_create $supply ROUTED]
  odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer met4] \
    [expr {$strap - [dbu 0.8]}] $y [expr {$strap + [dbu 0.8]}] [expr {$y + $length}] STRIPE
  puts [format "planted: met4 strap on net %s at x = %.3f um" [$supply getName] [um $strap]]
}

# ---------------------------------------------------------------- layers

# A signal wire on met5, and a clk trunk wire on met3 in the open core, far
# from any pin of its net
proc plant_layers {block clocks} {
  set die [$block getDieArea]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  plant_wire [signal_net $block $clocks] met5 $x $y [expr {$x + [dbu 20.0]}] $y
  plant_wire [[$block findBTerm clk] getNet] met3 $x [expr {$y + [dbu 5.0]}] \
    [expr {$x + [dbu 20.0]}] [expr {$y + [dbu 5.0]}]
}

# ---------------------------------------------------------------- padding

# The first movable cell east of a padded cell is pushed against it.
proc plant_padding {block clocks} {
  set padding [hook_padding [file join [env NSD_HOOKS] padding.tcl]]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
      lassign [lindex $row $i] x0 x1 inst
      if {![dict exists $padding [[$inst getMaster] getName]]} continue
      foreach next [lrange $row [expr {$i + 1}] end] {
        lassign $next next_x0 next_x1 other
        if {[physical_kind [$other getMaster]] ne ""} continue
        if {[$other getPlacementStatus] ne "PLACED"} break
        $other setLocation $x1 $y
        puts [format "planted: %s moved from x = %.3f to %.3f um, against %s" \
          [$other getName] [um $next_x0] [um $x1] [$inst getName]]
        return
      }
    }
  }
  error "no movable cell found beside a padded cell"
}

# ---------------------------------------------------------------- copy

read_db [require_file [env NSD_DB]]
set block [ord::get_db_block]
set fault [env NSD_FAULT]
if {$fault ni {utilization clock tracks layers padding}} {
  error "unknown fault '$fault'"
}
plant_$fault $block [clock_nets $block {clk hclk}]
write_db [file normalize [env NSD_OUT]]

# ============================================================================
# floorplan.tcl : SRAM rows, channels and pins
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ---------------------------------------------------------------- reserved met4 tracks

# Distance from the nearest reserved track centre to the span [low, high]
proc track_clearance {low high} {
  set period 4.6
  set phase  [expr {fmod($low - 0.46, $period)}]
  if {$phase < 0} { set phase [expr {$phase + $period}] }
  set width  [expr {$high - $low}]
  if {$phase + $width >= $period} { return 0.0 }
  expr {min($phase, $period - $phase - $width)}
}

# ---------------------------------------------------------------- SRAMs by role

set context_master sky130_sram_1kbyte_1rw1r_32x256_8
set bank_master    sky130_sram_2kbyte_1rw1r_32x512_8

set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $context_master} {
    if {![regexp {lane_?\[?([0-9]+)} [string map {\\ {}} [$inst getName]] -> lane]} {
      utl::error FLW 901 "floorplan: no lane index in [$inst getName]"
    }
    dict lappend lanes $lane $inst
  } elseif {$master eq $bank_master} {
    lappend banks $inst
  }
}
proc sort_by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}
set banks [sort_by_name $banks]
if {[dict size $lanes] != 2 || [llength $banks] != 4} {
  utl::error FLW 902 "floorplan: expected two lanes of context SRAMs and four banks, found [dict size $lanes] and [llength $banks]"
}
set contexts {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set pair [sort_by_name [dict get $lanes $lane]]
  if {[llength $pair] != 2} {
    utl::error FLW 903 "floorplan: lane $lane has [llength $pair] context SRAMs"
  }
  lappend contexts $pair
}

# ---------------------------------------------------------------- orientation

# Every SRAM is turned by 90 degrees. Of the four such orientations, the one
# chosen puts the read port on the side that faces its pair's inner channel
# and the nine met3 write controls (addr0, csb0, web0) on the end towards the
# central band. The end on the core edge then holds only four met3 read
# controls (addr1[3:1], csb1), which are reached through the core margin.
proc orient_sram {inst read_side control_end} {
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box  [$inst getBBox]
    set read [[$inst findITerm {dout1[0]}] getBBox]
    set ctrl [[$inst findITerm csb0] getBBox]
    set side [expr {[$read xMin] < [$box xMax] / 2 ? "west" : "east"}]
    set end  [expr {[$ctrl yMin] < [$box yMax] / 2 ? "south" : "north"}]
    if {$side eq $read_side && $end eq $control_end} {
      return $orient
    }
  }
  utl::error FLW 904 "floorplan: no orientation of [$inst getName] fits"
}

# Spans in x of the met4 signal pin shapes, relative to the instance's left edge
proc met4_pin_spans {inst} {
  set spans {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {"met4" ni $layers} continue
    set box [$iterm getBBox]
    lappend spans [list [um [$box xMin]] [um [$box xMax]]]
  }
  return $spans
}

# Shift within one track period, on the 5 nm grid, that keeps every met4 pin
# of the SRAM furthest from a reserved track when its left edge is at x.
proc track_shift {spans x} {
  set best_shift 0.0
  set best_clearance -1.0
  for {set step -460} {$step <= 460} {incr step} {
    set shift [expr {$step * 0.005}]
    set clearance 1e9
    foreach span $spans {
      lassign $span low high
      set clearance [expr {min($clearance, [track_clearance [expr {$x + $shift + $low}] [expr {$x + $shift + $high}]])}]
    }
    if {$clearance > $best_clearance + 1e-6 || \
        (abs($clearance - $best_clearance) < 1e-6 && abs($shift) < abs($best_shift))} {
      set best_clearance $clearance
      set best_shift $shift
    }
  }
  return [list $best_shift $best_clearance]
}

# ---------------------------------------------------------------- rows

# West to east in each row: a context pair, the gap (AHB slave in the north,
# clock entry in the south), a bank pair. Pairs face each other across their
# inner channel.
set north [list [lindex $contexts 0 0] [lindex $contexts 0 1] [lindex $banks 0] [lindex $banks 1]]
set south [list [lindex $contexts 1 0] [lindex $contexts 1 1] [lindex $banks 2] [lindex $banks 3]]

set widths 0.0
foreach inst $north {
  set widths [expr {$widths + [um [[$inst getMaster] getHeight]]}]
}
set free          [expr {$core_x1 - $core_x0 - $widths}]
set edge_channel  [expr {max(70.0, 0.09 * $free)}]
set inner_channel [expr {max(70.0, 0.11 * $free)}]
set gap           [expr {$free - 2.0 * $edge_channel - 2.0 * $inner_channel}]
if {$gap < 70.0} {
  utl::error FLW 905 "floorplan: core too narrow for the SRAM rows ([format %.1f $gap] um gap)"
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

set report {}
foreach row {north south} {
  set x [expr {$core_x0 + $edge_channel}]
  set control_end [expr {$row eq "north" ? "south" : "north"}]
  foreach inst [set $row] side {east west east west} space [list $inner_channel $gap $inner_channel 0.0] {
    set orient [orient_sram $inst $side $control_end]
    set width  [um [[$inst getMaster] getHeight]]
    set height [um [[$inst getMaster] getWidth]]
    lassign [track_shift [met4_pin_spans $inst] $x] shift clearance
    set left [snap [expr {$x + $shift}] 0.005]

    # Flush with the core edge, so that no short untapped rows remain and
    # the outer supply bars of every SRAM in a row share one height.
    if {$row eq "north"} {
      set bottom [expr {$core_y1 - $height}]
    } else {
      set bottom $core_y0
    }
    set bottom [snap $bottom 0.005]

    $inst setOrient $orient
    $inst setLocation [dbu $left] [dbu $bottom]
    $inst setPlacementStatus FIRM
    lappend report [format "%-6s %-48s %-6s x %9.3f y %9.3f track clearance %.3f um" \
      $row [$inst getName] $orient $left $bottom $clearance]
    set x [expr {$left + $width + $space}]
  }
}
foreach line $report {
  utl::report "floorplan: $line"
}

# ---------------------------------------------------------------- blockages

# Soft blockages keep the global placer out of the channel inside each pair,
# which it would otherwise fill until global routing overflows at its mouth.
# Buffers may still go there. Tapcell cuts the rows 2 um around each SRAM.
set halo 4.0
foreach row {north south} {
  foreach {left right} [set $row] {
    set lbox [$left getBBox]
    set rbox [$right getBBox]
    set blockage [odb::dbBlockage_create $block \
      [expr {[$lbox xMax] + [dbu $halo]}] [expr {max([$lbox yMin], [$rbox yMin])}] \
      [expr {[$rbox xMin] - [dbu $halo]}] [expr {min([$lbox yMax], [$rbox yMax])}]]
    $blockage setSoft
  }
}

# ---------------------------------------------------------------- pins

# Spread the ports evenly, in the order given, over the span [low, high] of
# one edge, on tracks of the edge's layer.
proc spread_pins {names edge layer low high} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  if {$layer eq "met3"} {
    set pitch 0.68
    set first 0.34
    set size  {1.0 0.3}
  } else {
    set pitch 0.46
    set first 0.23
    set size  {0.28 1.0}
  }
  set count [llength $names]
  set step  [expr {max(2, int(($high - $low) / $count / $pitch)) * $pitch}]
  set start [expr {($low + $high - $step * ($count - 1)) / 2.0}]
  set start [expr {$first + ceil(($start - $first) / $pitch) * $pitch}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 906 "floorplan: no port $name"
    }
    set along [expr {$start + $index * $step}]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list [um [$die xMax]] $along] }
      south { set location [list $along 0.0] }
      north { set location [list $along [um [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Central band edges at the west (context rows) and east (bank rows)
set west_low   [um [[[lindex $south 0] getBBox] yMax]]
set west_high  [um [[[lindex $north 0] getBBox] yMin]]
set east_low   [um [[[lindex $south 3] getBBox] yMax]]
set east_high  [um [[[lindex $north 3] getBBox] yMin]]
set north_low  [um [[[lindex $north 1] getBBox] xMax]]
set north_high [um [[[lindex $north 2] getBBox] xMin]]
set south_low  [um [[[lindex $south 1] getBBox] xMax]]
set south_high [um [[[lindex $south 2] getBBox] xMin]]

# Dump stream, west
set dump_pins [concat dump_valid dump_ready [bus dump_data 72]]
set middle [expr {($west_low + $west_high) / 2.0}]
spread_pins $dump_pins west met3 [expr {$middle - 150.0}] [expr {$middle + 150.0}]

# Soft symbols and decoded bits, east
set east_pins [concat sym_valid sym_ready [bus sym_data 8] [bus sym_channel 5] sym_first sym_last \
  dec_valid dec_ready dec_bit [bus dec_channel 5] dec_last]
set middle [expr {($east_low + $east_high) / 2.0}]
spread_pins $east_pins east met3 [expr {$middle - 60.0}] [expr {$middle + 60.0}]

# AHB-Lite, interrupt, hclk and hresetn, north, over the gap of the north row
set ahb_pins [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hburst 3] [bus ahb_hprot 4] ahb_hready [bus ahb_hwdata 32] hresetn hclk irq \
  [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp]
set middle [expr {($north_low + $north_high) / 2.0}]
set half   [expr {min(200.0, ($north_high - $north_low) / 2.0 - 20.0)}]
spread_pins $ahb_pins north met2 [expr {$middle - $half}] [expr {$middle + $half}]

# Clock, reset and scan, south, under the gap of the south row
set south_pins [concat [bus scan_in 8] scan_en rst_n clk test_mode [bus scan_out 8]]
set middle [expr {($south_low + $south_high) / 2.0}]
spread_pins $south_pins south met2 [expr {$middle - 60.0}] [expr {$middle + 60.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 907 "floorplan: port [$bterm getName] has no place"
  }
}

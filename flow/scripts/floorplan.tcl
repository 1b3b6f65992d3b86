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

# Every SRAM is turned by 90 degrees, so that its met4 data pins lie on
# vertical edges clear of the reserved tracks. Of the four such orientations,
# the one chosen puts the read data on the side that faces its pair's inner
# channel and the read controls (addr1, csb1, clk1) on the end that faces the
# central band. The write controls (addr0, csb0, web0) take the end towards
# the core edge, which faces a routing band.
proc orient_sram {inst read_side read_end} {
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box  [$inst getBBox]
    set read [[$inst findITerm {dout1[0]}] getBBox]
    set ctrl [[$inst findITerm csb1] getBBox]
    set side [expr {[$read xMin] < [$box xMax] / 2 ? "west" : "east"}]
    set end  [expr {[$ctrl yMin] < [$box yMax] / 2 ? "south" : "north"}]
    if {$side eq $read_side && $end eq $read_end} {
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

# Gap from a met4 pin edge at x to the nearest met4 track centre (the
# platform's 0.46 + 0.92 i um) on the side away from the pin
proc outward_gap {x direction} {
  set phase [expr {fmod($x - 0.46, 0.92)}]
  if {$phase < 0} { set phase [expr {$phase + 0.92}] }
  if {$direction eq "west"} {
    return $phase
  }
  expr {fmod(0.92 - $phase, 0.92)}
}

# The met4 track outside a pin at the macro edge either carries a wire that
# overlaps the pin (gap up to 0.12 um, as at the banks of signoff_04, which
# routed clean at 0.11 um) or stands clear of it by a via3's 0.33 um met4 pad
# and the 0.3 um spacing (gap from 0.465 um). A gap of 0.43 um gave the m4.2
# faults of route_05. The track must not be a reserved one, whose blockage
# leaves the pins no way out on met4.
proc edge_gap_ok {gap} {
  expr {$gap <= 0.12 + 1e-6 || $gap >= 0.465 - 1e-6}
}

proc reserved_track {x} {
  set index [expr {round(($x - 0.46) / 0.92)}]
  expr {$index % 5 == 0}
}

# True when every met4 pin on the SRAM's west or east edge, with the left
# edge at x, meets edge_gap_ok and has an unreserved track outside
proc edge_tracks_ok {spans x width} {
  foreach span $spans {
    lassign $span low high
    if {$low < 0.01} {
      set edge [expr {$x + $low}]
      set gap [outward_gap $edge west]
      if {![edge_gap_ok $gap] || [reserved_track [expr {$edge - $gap}]]} {
        return 0
      }
    }
    if {$high > $width - 0.01} {
      set edge [expr {$x + $high}]
      set gap [outward_gap $edge east]
      if {![edge_gap_ok $gap] || [reserved_track [expr {$edge + $gap}]]} {
        return 0
      }
    }
  }
  return 1
}

# Shift within one track period, on the 5 nm grid, that keeps every met4 pin
# of the SRAM furthest from a reserved track when its left edge is at x, among
# the shifts that meet edge_tracks_ok
proc track_shift {spans x width} {
  set best_shift 0.0
  set best_clearance -1.0
  for {set step -460} {$step <= 460} {incr step} {
    set shift [expr {$step * 0.005}]
    if {![edge_tracks_ok $spans [expr {$x + $shift}] $width]} continue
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
  if {$best_clearance < 0} {
    utl::error FLW 907 "floorplan: no shift keeps the met4 tracks beside the SRAM edge pins clear"
  }
  return [list $best_shift $best_clearance]
}

# ---------------------------------------------------------------- routing cells

# Global routing uses 6.9 um routing cells from the origin (0, 0). A macro
# end that lies on a routing cell edge puts the pins along it into a routing
# cell that the macro covers whole, where global routing has no capacity, so
# every end that faces up stands NSD_MACRO_END um past a cell edge. Its pins
# then share a routing cell with the channel in front of them.
set ::gcell      6.9
set ::gcell_end  $::env(NSD_MACRO_END)
set gcell        $::gcell

proc gcell_above {y} {
  expr {ceil($y / $::gcell - 1e-9) * $::gcell}
}

proc gcell_below {y} {
  expr {floor($y / $::gcell + 1e-9) * $::gcell}
}

proc gcell_right {x} {
  expr {ceil($x / $::gcell - 1e-9) * $::gcell}
}

proc gcell_left {x} {
  expr {floor($x / $::gcell + 1e-9) * $::gcell}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# ---------------------------------------------------------------- rows

# West to east in each row: a context pair, the gap (AHB slave in the north,
# clock entry in the south), a bank pair. Pairs face each other across their
# inner channel. Each row stands off the core edge by a routing band of at
# least four routing cells, which the write controls use. The north row's
# outer ends face up, and so do the south banks' inner ends, which fixes the
# south row's outer ends on the same offset (the banks are 99 routing cells
# tall). The south context macros' inner ends then stand 4.98 um past a cell
# edge.
set north [list [lindex $contexts 0 0] [lindex $contexts 0 1] [lindex $banks 0] [lindex $banks 1]]
set south [list [lindex $contexts 1 0] [lindex $contexts 1 1] [lindex $banks 2] [lindex $banks 3]]

set band_min      [expr {4 * $gcell}]
set south_outer   [expr {[gcell_above [expr {$core_y0 + $band_min - $::gcell_end}]] + $::gcell_end}]
set north_outer   [expr {[gcell_below [expr {$core_y1 - $band_min - $::gcell_end}]] + $::gcell_end}]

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

set report {}
set placed {}
foreach row {north south} {
  set x [expr {$core_x0 + $edge_channel}]
  set read_end [expr {$row eq "north" ? "south" : "north"}]
  foreach inst [set $row] side {east west east west} space [list $inner_channel $gap $inner_channel 0.0] {
    set orient [orient_sram $inst $side $read_end]
    set width  [um [[$inst getMaster] getHeight]]
    set height [um [[$inst getMaster] getWidth]]
    lassign [track_shift [met4_pin_spans $inst] $x $width] shift clearance
    set left [snap [expr {$x + $shift}] 0.005]
    if {$row eq "north"} {
      set bottom [expr {$north_outer - $height}]
    } else {
      set bottom $south_outer
    }
    set bottom [snap $bottom 0.005]

    $inst setOrient $orient
    $inst setLocation [dbu $left] [dbu $bottom]
    lappend placed [list $row $inst $orient $left $bottom $clearance]
    set x [expr {$left + $width + $space}]
  }
}

# ---------------------------------------------------------------- met3 track alignment

# Met4 pins that stand 0.68 um apart on an SRAM's long edge (the read
# address) leave the edge through a column of via3s to met3. Off the met3
# tracks (the platform's 0.34 + 0.68 i um) each via needs a jog that the
# router could not fit between the edge and the next reserved track. Each
# row therefore moves up by the least step, under one track pitch, that puts
# those pins' centres on met3 tracks. The ends then stand further past their
# routing cell edges, within the floorplan check's range.
proc clustered_offsets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {"met4" ni $layers} continue
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set offsets {}
  foreach pin $pins {
    lassign $pin x y
    foreach other $pins {
      lassign $other ox oy
      if {$other ne $pin && $ox == $x && abs($oy - $y) < 0.7} {
        lappend offsets [expr {fmod($y - 0.34 + 1000 * 0.68, 0.68)}]
        break
      }
    }
  }
  return $offsets
}

foreach row {north south} {
  set offsets {}
  foreach item $placed {
    lassign $item item_row inst
    if {$item_row ne $row} continue
    $inst setOrient [lindex $item 2]
    lappend offsets {*}[clustered_offsets $inst]
  }
  set step 0.0
  if {[llength $offsets]} {
    set first [lindex $offsets 0]
    foreach offset $offsets {
      set apart [expr {abs($offset - $first)}]
      if {min($apart, 0.68 - $apart) > 0.005} {
        utl::error FLW 906 "floorplan: the $row row's paired met4 pins lie on different met3 track phases"
      }
    }
    set step [snap [expr {fmod(0.68 - $first, 0.68)}] 0.005]
  }
  dict set row_step $row $step
  utl::report [format "floorplan: %s row moved up %.3f um, %d paired met4 pins on met3 tracks" \
    $row $step [llength $offsets]]
}

foreach item $placed {
  lassign $item row inst orient left bottom clearance
  set bottom [snap [expr {$bottom + [dict get $row_step $row]}] 0.005]
  $inst setLocation [dbu $left] [dbu $bottom]
  $inst setPlacementStatus FIRM
  set width [um [[$inst getMaster] getHeight]]
  lappend report [format "%-6s %-48s %-6s x %9.3f y %9.3f track clearance %.3f um, edge track gaps %.3f and %.3f um" \
    $row [$inst getName] $orient $left $bottom $clearance \
    [outward_gap $left west] [outward_gap [expr {$left + $width}] east]]
}
set north_outer [expr {$north_outer + [dict get $row_step north]}]
set south_outer [expr {$south_outer + [dict get $row_step south]}]
foreach line $report {
  utl::report "floorplan: $line"
}
utl::report [format "floorplan: routing bands %.2f um (south) and %.2f um (north)" \
  [expr {$south_outer - $core_y0}] [expr {$core_y1 - $north_outer}]]

# ---------------------------------------------------------------- halos and bands

# Rows are removed from the routing bands, and cut around each SRAM out to
# the first routing cell edge at least 2 um away. A routing cell that an SRAM
# enters then holds no cells, so its remaining capacity serves the SRAM's
# pins and the wires that pass. The taps follow the cut rows.
set keepouts [list \
  [list $core_x0 $core_y0 $core_x1 $south_outer] \
  [list $core_x0 $north_outer $core_x1 $core_y1]]
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  lappend keepouts [list \
    [gcell_left  [expr {[um [$box xMin]] - 2.0}]] [gcell_below [expr {[um [$box yMin]] - 2.0}]] \
    [gcell_right [expr {[um [$box xMax]] + 2.0}]] [gcell_above [expr {[um [$box yMax]] + 2.0}]]]
}

set removed 0
set created 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set site [$row getSite]
  set site_width [um [$site getWidth]]
  set row_x0 [um [$box xMin]]
  set row_x1 [um [$box xMax]]
  set row_y0 [um [$box yMin]]
  set row_y1 [um [$box yMax]]
  set spans [list [list $row_x0 $row_x1]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 <= $row_y0 || $row_y1 <= $ky0} continue
    set left_over {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$kx1 <= $sx0 || $sx1 <= $kx0} {
        lappend left_over $span
        continue
      }
      if {$kx0 > $sx0} { lappend left_over [list $sx0 $kx0] }
      if {$kx1 < $sx1} { lappend left_over [list $kx1 $sx1] }
    }
    set spans $left_over
  }
  if {[llength $spans] == 1 && [lindex $spans 0] eq [list $row_x0 $row_x1]} continue

  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  incr removed
  set index 0
  foreach span $spans {
    lassign $span sx0 sx1
    set first [expr {ceil(($sx0 - $row_x0) / $site_width - 1e-9)}]
    set last  [expr {floor(($sx1 - $row_x0) / $site_width + 1e-9)}]
    set sites [expr {int($last - $first)}]
    if {$sites < 30} continue
    odb::dbRow_create $block ${name}_$index $site [dbu [expr {$row_x0 + $first * $site_width}]] \
      [dbu $row_y0] $orient HORIZONTAL $sites [$site getWidth]
    incr index
    incr created
  }
}
utl::report "floorplan: $removed rows cut into $created around the SRAMs and out of the bands"

# ---------------------------------------------------------------- blockages

# Soft blockages keep the global placer out of the channel inside each pair,
# which it would otherwise fill until global routing overflows at its mouth.
# Buffers may still go there.
foreach row {north south} {
  foreach {left right} [set $row] {
    set lbox [$left getBBox]
    set rbox [$right getBBox]
    set blockage [odb::dbBlockage_create $block \
      [dbu [gcell_right [expr {[um [$lbox xMax]] + 2.0}]]] [expr {max([$lbox yMin], [$rbox yMin])}] \
      [dbu [gcell_left [expr {[um [$rbox xMin]] - 2.0}]]] [expr {min([$lbox yMax], [$rbox yMax])}]]
    $blockage setSoft
  }
}

# ---------------------------------------------------------------- channel capacity

# Signal pins on each SRAM edge against the routing tracks of the channel
# that the edge faces. Met4 counts without its reserved tracks (one in five).
proc edge_pins {inst} {
  set box [$inst getBBox]
  set counts {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set distances [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr counts $nearest
  }
  return $counts
}
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  set counts [edge_pins $inst]
  foreach edge {west east south north} {
    set pins [dict get $counts $edge]
    if {$pins == 0} continue
    switch $edge {
      west  { set channel [expr {[um [$box xMin]] - $core_x0}] }
      east  { set channel [expr {$core_x1 - [um [$box xMax]]}] }
      south { set channel [expr {[um [$box yMin]] - $core_y0}] }
      north { set channel [expr {$core_y1 - [um [$box yMax]]}] }
    }
    foreach other [concat $north $south] {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      set beside_y [expr {[$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]}]
      set beside_x [expr {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]}]
      if {$edge eq "west" && $beside_y && [$obox xMax] <= [$box xMin]} {
        set channel [expr {min($channel, [um [expr {[$box xMin] - [$obox xMax]}]])}]
      } elseif {$edge eq "east" && $beside_y && [$obox xMin] >= [$box xMax]} {
        set channel [expr {min($channel, [um [expr {[$obox xMin] - [$box xMax]}]])}]
      } elseif {$edge eq "south" && $beside_x && [$obox yMax] <= [$box yMin]} {
        set channel [expr {min($channel, [um [expr {[$box yMin] - [$obox yMax]}]])}]
      } elseif {$edge eq "north" && $beside_x && [$obox yMin] >= [$box yMax]} {
        set channel [expr {min($channel, [um [expr {[$obox yMin] - [$box yMax]}]])}]
      }
    }
    # A vertical channel counts met2 tracks at 0.46 um and met4 tracks at
    # 0.92 um less one in five, a horizontal one met3 tracks at 0.68 um.
    if {$edge in {west east}} {
      set tracks [expr {int($channel / 0.46) + int(0.8 * $channel / 0.92)}]
    } else {
      set tracks [expr {int($channel / 0.68)}]
    }
    utl::report [format "floorplan: %-44s %-5s %3d pins, channel %7.2f um, %4d tracks" \
      [$inst getName] $edge $pins $channel $tracks]
    if {$tracks < 2 * $pins} {
      utl::error FLW 908 "floorplan: [$inst getName] $edge edge has $pins pins for $tracks tracks"
    }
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

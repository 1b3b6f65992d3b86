# ============================================================================
# handoff_abstract.tcl : LEF abstract with the reserved met4 tracks open
# ============================================================================

# Usage: NSD_DB=6_final.odb NSD_OUT=guarana_nsd.lef openroad -exit handoff_abstract.tcl

foreach name {NSD_DB NSD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_abstract: $name is not set"
  }
}

read_db $::env(NSD_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "handoff_abstract: the die does not start at the origin"
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------- layers

set obstructed {li1 met1 met2 met3 met4 met5}
set met4     [$tech findLayer met4]
set half     [expr {[$met4 getWidth] / 2}]

# Every fifth met4 track from x = 0.46 um, 4.6 um apart, is the chip's.
set origin   [expr {round(0.46 * $dbu)}]
set period   [expr {round(4.6 * $dbu)}]

# An obstruction between two open tracks is over 3 um wide, so the chip's
# router keeps the wide-metal spacing of 0.4 um from it. Each opening is
# therefore the wire plus 0.4 um on either side.
set wide_spacing [expr {round(0.4 * $dbu)}]
set reach        [expr {$half + $wide_spacing}]

# ---------------------------------------------------------------- pins

# Pin shapes by layer, which the obstructions leave open
set openings {}
set pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend openings $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    error "handoff_abstract: port [$bterm getName] has no pin shape"
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
}

# ---------------------------------------------------------------- met4 shapes

# Metal boxes of a via on one layer, relative to its origin
proc via_boxes {via layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc shift_boxes {boxes x y} {
  lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# Every met4 box of the block: routed and special wires, vias, pins and the
# SRAMs, whose whole outline counts.
set met4_boxes {}
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set item  [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
          lappend met4_boxes {*}[shift_boxes [via_boxes $via met4] $x $y]
        } elseif {[[$shape getTechLayer] getName] eq "met4"} {
          lappend met4_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        lappend met4_boxes {*}[shift_boxes [via_boxes $via met4] $x $y]
      } elseif {[[$box getTechLayer] getName] eq "met4"} {
        lappend met4_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[dict exists $openings met4]} {
  lappend met4_boxes {*}[dict get $openings met4]
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend met4_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr macros
  }
}

# ---------------------------------------------------------------- reserved tracks

# Each track starts open over the full height and is closed over the height
# of every met4 box within reach of its wire.
set closed {}
foreach box $met4_boxes {
  lassign $box x0 y0 x1 y1
  set first [expr {max(0, int(ceil(double($x0 - $reach - $origin) / $period)))}]
  for {set x [expr {$origin + $first * $period}]} {$x - $reach < $x1} {incr x $period} {
    if {$x + $reach > $x0} {
      dict lappend closed $x [list $y0 $y1]
    }
  }
}

set tracks 0
set open_spans 0
set open_length 0
for {set x $origin} {$x + $reach <= $width} {incr x $period} {
  incr tracks
  set y 0
  set spans {}
  if {[dict exists $closed $x]} {
    set spans [lsort -integer -index 0 [dict get $closed $x]]
  }
  lappend spans [list $height $height]
  foreach span $spans {
    lassign $span low high
    if {$low > $y} {
      dict lappend openings met4 [list [expr {$x - $reach}] $y [expr {$x + $reach}] $low]
      incr open_spans
      incr open_length [expr {$low - $y}]
    }
    set y [expr {max($y, $high)}]
  }
}

# ---------------------------------------------------------------- obstructions

# The die less the openings of one layer, as rectangles: cut into columns at
# every opening edge, take each column's free heights, and join neighbouring
# columns whose free heights agree.
proc obstruction_boxes {holes width height} {
  set edges [list 0 $width]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend edges [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
  }
  set edges [lsort -integer -unique $edges]
  set holes [lsort -integer -index 0 $holes]
  set count [llength $holes]
  set next  0
  set active {}
  set columns {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left  [lindex $edges $i]
    set right [lindex $edges $i+1]
    while {$next < $count && [lindex $holes $next 0] < $right} {
      lappend active [lindex $holes $next]
      incr next
    }
    set active [lmap hole $active { if {[lindex $hole 2] <= $left} continue; set hole }]
    set spans [lsort -integer -index 0 [lmap hole $active { list [lindex $hole 1] [lindex $hole 3] }]]
    lappend spans [list $height $height]
    set free {}
    set y 0
    foreach span $spans {
      lassign $span low high
      if {$low > $y} {
        lappend free [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {[llength $columns] && [lindex $columns end 2] eq $free && [lindex $columns end 1] == $left} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $free]
    }
  }
  set boxes {}
  foreach column $columns {
    lassign $column left right free
    foreach span $free {
      lappend boxes [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $boxes
}

# ---------------------------------------------------------------- write

set lef [open $::env(NSD_OUT) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
set design [$block getName]
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"
puts $lef "  SYMMETRY X Y ;"

foreach pin $pins {
  lassign $pin name direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set last ""
  foreach shape [lsort -index 0 $shapes] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $last} {
      puts $lef "      LAYER $layer ;"
      set last $layer
    }
    puts $lef "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

set counts {}
puts $lef "  OBS"
foreach layer $obstructed {
  set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
  set boxes [obstruction_boxes $holes $width $height]
  dict set counts $layer [llength $boxes]
  puts $lef "    LAYER $layer ;"
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    puts $lef "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts [format "handoff_abstract: %s, %s x %s um, %d pins" $design [um $width] [um $height] [llength $pins]]
puts [format "handoff_abstract: %d met4 boxes of the block (%d SRAMs), %d reserved tracks, %d open spans, %.1f mm open" \
  [llength $met4_boxes] $macros $tracks $open_spans [expr {$open_length / 1e3 / $dbu}]]
puts "handoff_abstract: obstruction rectangles $counts"

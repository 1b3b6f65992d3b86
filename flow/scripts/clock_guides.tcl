# ============================================================================
# clock_guides.tcl : clock trunk guides on met4 and met5
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- routing cells

set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set die    [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set ::guide_nx [expr {[llength $grid_x] - 1}]
set ::guide_ny [expr {[llength $grid_y] - 1}]
set ::guide_gx $grid_x
set ::guide_gy $grid_y

# Index of the routing cell that holds a coordinate
proc cell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set mid [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $mid] <= $value} {
      set low $mid
    } else {
      set high [expr {$mid - 1}]
    }
  }
  return $low
}

set layers {}
foreach name {li1 met1 met2 met3 met4 met5} {
  dict set layers $name [$tech findLayer $name]
}
set ::guide_layers $layers
set ::guide_order {li1 met1 met2 met3 met4 met5}

# ---------------------------------------------------------------- capacity for the trunks

# Met4 cells that an SRAM covers carry no trunk.
set ::met4_blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [cell_index $grid_x [$box xMin]]
  set x1 [cell_index $grid_x [expr {[$box xMax] - 1}]]
  set y0 [cell_index $grid_y [$box yMin]]
  set y1 [cell_index $grid_y [expr {[$box yMax] - 1}]]
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      dict set ::met4_blocked "$x $y" 1
    }
  }
}

# Supply shapes on met4 and met5, as spans across their direction
set supply {met4 {} met5 {}}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "met4" && [$sbox getDY] > 20 * $dbu} {
        dict lappend supply met4 [list [$sbox xMin] [$sbox xMax]]
      } elseif {$layer eq "met5" && [$sbox getDX] > 20 * $dbu} {
        dict lappend supply met5 [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}

# A track is clear when a minimum-width wire on it keeps the minimum spacing
# to every supply shape.
proc track_clear {position half space spans} {
  foreach span $spans {
    lassign $span low high
    if {$position + $half + $space > $low && $position - $half - $space < $high} {
      return 0
    }
  }
  return 1
}

# Met5 carries no signal, so a row gives the trunks every clear track. Met4
# keeps three tracks in each column for the signals.
set signal_tracks 3
set met5 [dict get $layers met5]
set met4 [dict get $layers met4]
set rows {}
foreach y [[$block findTrackGrid $met5] getGridY] {
  if {[track_clear $y [expr {[$met5 getWidth] / 2}] [$met5 getSpacing] [dict get $supply met5]]} {
    dict incr rows [cell_index $grid_y $y]
  }
}

# Reserved met4 tracks carry no trunk
set reserved_origin [expr {round(0.46 * $dbu)}]
set reserved_period [expr {round(4.6 * $dbu)}]
set columns {}
foreach x [[$block findTrackGrid $met4] getGridX] {
  if {($x - $reserved_origin) % $reserved_period == 0} continue
  if {[track_clear $x [expr {[$met4 getWidth] / 2}] [$met4 getSpacing] [dict get $supply met4]]} {
    dict incr columns [cell_index $grid_x $x]
  }
}

# ---------------------------------------------------------------- trunk nets

# Nets on the pins of the trunk cells (buffers, delay cells, balance
# buffers), which takes in the clock ports, the root nets and the root gates'
# outputs
set trunk_nets {}
foreach inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set trunk_nets [$net getName] $net
  }
}

# Routing cell and lowest layer of each pin of a net, the driver first
proc net_pins {net} {
  set pins {}
  set driver {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [list [cell_index $::guide_gx $x] [cell_index $::guide_gy $y] li1]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend pins $pin
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set pin [list [cell_index $::guide_gx $x] [cell_index $::guide_gy $y] [[$box getTechLayer] getName]]
        if {[$bterm getIoType] eq "INPUT"} {
          set driver $pin
        } else {
          lappend pins $pin
        }
        break
      }
      break
    }
  }
  if {$driver eq ""} {
    return {}
  }
  concat [list $driver] $pins
}

# ---------------------------------------------------------------- routing

# Every trunk net is routed again on met4 (north-south) and met5 (east-west)
# alone, within each routing cell's tracks for the trunks. The global router
# keeps the clock layer range only for nets that clock no register, and a
# gate's clock pin counts as a register clock, so a trunk net that ends on a
# gate is routed as a signal on met1 to met4. Incremental rerouting after
# repair loses the range on the other trunk nets.
set folder [file join $::env(RESULTS_DIR) clock_guides]
file mkdir $folder
set input  [file join $folder trunk_nets.txt]
set output [file join $folder trunk_guides.txt]
set handle [open $input w]
puts $handle "GRID $::guide_nx $::guide_ny"
dict for {row count} $rows {
  puts $handle "ROW $row $count"
}
dict for {column count} $columns {
  puts $handle "COLUMN $column [expr {max(0, $count - $signal_tracks)}]"
}
foreach cell [dict keys $::met4_blocked] {
  puts $handle "BLOCK $cell"
}
set routed {}
foreach name [lsort [dict keys $trunk_nets]] {
  set pins [net_pins [dict get $trunk_nets $name]]
  if {[llength $pins] < 2} continue
  puts $handle "NET $name"
  foreach pin $pins {
    puts $handle "PIN $pin"
  }
  lappend routed $name
}
close $handle

exec python3 [file join [file dirname [info script]] clock_guides.py] $input $output

# ---------------------------------------------------------------- guides

# Each net's guides are replaced by its route and the via stack at each pin's
# cell, because the detailed router follows the guides' layers.
proc add_guide {net layer x0 y0 x1 y1 {term 0}} {
  set index [lsearch $::guide_order $layer]
  set above [lindex $::guide_order [expr {min($index + 1, [llength $::guide_order] - 1)}]]
  set rect [odb::Rect guide_rect [lindex $::guide_gx $x0] [lindex $::guide_gy $y0] \
    [lindex $::guide_gx [expr {$x1 + 1}]] [lindex $::guide_gy [expr {$y1 + 1}]]]
  set guide [odb::dbGuide_create $net [dict get $::guide_layers $layer] \
    [dict get $::guide_layers $above] $rect 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
  rename $rect ""
}

set summary {}
set replaced 0
set handle [open $output r]
while {[gets $handle line] >= 0} {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    NET {
      set net [dict get $trunk_nets [lindex $fields 1]]
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      incr replaced
    }
    STACK {
      lassign $fields - bottom x y
      foreach layer [lrange $::guide_order [lsearch $::guide_order $bottom] end] {
        add_guide $net $layer $x $y $x $y [expr {$layer eq $bottom}]
      }
    }
    GUIDE {
      lassign $fields - layer x0 y0 x1 y1
      add_guide $net $layer $x0 $y0 $x1 $y1
    }
    SUMMARY {
      dict set summary [lindex $fields 1] [lindex $fields 2]
    }
    default {
      utl::error FLW 951 "clock guides: unparsed line in $output: $line"
    }
  }
}
close $handle

if {$replaced != [llength $routed]} {
  utl::error FLW 952 "clock guides: $replaced of [llength $routed] trunk nets routed"
}
utl::report [format "clock guides: %d trunk nets on met4 and met5, %d routing cells of met4 and %d of met5, %d rounds" \
  $replaced [dict get $summary met4_cells] [dict get $summary met5_cells] [dict get $summary rounds]]
utl::report [format "clock guides: %d routing cells over the trunks' capacity (worst by %d tracks), %d met5 rows and %d met4 columns with trunk tracks" \
  [dict get $summary overflow_cells] [dict get $summary worst_overflow] [dict size $rows] [dict size $columns]]

# ============================================================================
# clock_trunk.tcl : clock chains and matched trunks below the roots
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- settings

set ::trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set ::dbu          $dbu

# Below each root the trunk halves the core in x and in y at every level,
# so that every path from a root to a region runs the same length over the
# same number of buffers. Each buffer stands at its node and drives one arm
# to the centre of a quadrant. Three levels give regions of about 363 by
# 241 um on the present core.
set ::trunk_depth    3

# A first-level buffer feeds up to eight buffers below it and a second-level
# one up to four. A last-level buffer drives its arm and at most eight units
# of its region, within 120 fF of estimated load. A dense region thus gets
# more buffers at each level but no extra level, and a root gate drives few
# first-level buffers.
set ::trunk_fanout   {8 4}
set ::region_fanout  8
set ::region_load    120
set ::unit_cap       4.0

# One buffer at the port drives the met4 and met5 wire to the centre. The
# wire's delay is small against a buffer stage halfway.
set ::chain_step    [expr {4000 * $dbu}]
set ::core_box      [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::block         $block
set ::created       {trunk 0 unit 0 leaf 0 clone 0}
set ::trunk_index   {}

set ::macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {6 * $dbu}]
    lappend ::macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# ---------------------------------------------------------------- geometry

proc pin_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set count [llength $points]
  list [expr {$sx / $count}] [expr {$sy / $count}]
}

# A buffer that lands on an SRAM moves to the nearest point outside it, and
# every buffer stays inside the core.
proc legal_point {point} {
  lassign $point x y
  lassign $::core_box cx0 cy0 cx1 cy1
  set margin 20000
  set x [expr {min(max($x, $cx0 + $margin), $cx1 - $margin)}]
  set y [expr {min(max($y, $cy0 + $margin), $cy1 - $margin)}]
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set best {}
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move distance mx my
      if {$mx > $cx0 + $margin && $mx < $cx1 - $margin && $my > $cy0 + $margin && $my < $cy1 - $margin} {
        set best [list $mx $my]
        break
      }
    }
    lassign $best x y
  }
  list $x $y
}

# Halves a set of pins across its longer side until every part holds at most
# the given count within the given half perimeter. Each item is {x y payload}.
proc bisect {items limit {span 0}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $limit && ($span == 0 || $width + $height <= $span)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [bisect [lrange $sorted $half end] $limit $span]
}

# ---------------------------------------------------------------- netlist edits

proc new_buffer {master name point} {
  lassign [legal_point $point] x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc buffer_input {inst} {
  $inst findITerm A
}

proc buffer_output_net {inst} {
  [$inst findITerm X] getNet
}

proc is_gate {inst} {
  string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- trunk

proc quadrant_of {x y box} {
  lassign $box x0 y0 x1 y1
  expr {($x >= ($x0 + $x1) / 2 ? 1 : 0) + ($y >= ($y0 + $y1) / 2 ? 2 : 0)}
}

proc quadrant_box {box index} {
  lassign $box x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  list [expr {$index & 1 ? $xm : $x0}] [expr {$index & 2 ? $ym : $y0}] \
    [expr {$index & 1 ? $x1 : $xm}] [expr {$index & 2 ? $y1 : $ym}]
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Buffers at one node, built from the last level up, one group of buffers
# for each quadrant that holds units. Returns the inputs of the node's
# buffers.
proc branch {point box units prefix level} {
  set parts {}
  foreach unit $units {
    lassign $unit x y
    dict lappend parts [quadrant_of $x $y $box] $unit
  }
  set inputs {}
  foreach index [lsort -integer [dict keys $parts]] {
    set quadrant [quadrant_box $box $index]
    if {$level < $::trunk_depth} {
      set below [branch [node_point [box_centre $quadrant]] $quadrant [dict get $parts $index] $prefix [expr {$level + 1}]]
      set fanout [lindex $::trunk_fanout [expr {$level - 1}]]
      set count [expr {int(ceil(double([llength $below]) / $fanout))}]
      set groups {}
      for {set group 0} {$group < $count} {incr group} {
        lappend groups [lrange $below [expr {$group * [llength $below] / $count}] \
          [expr {($group + 1) * [llength $below] / $count - 1}]]
      }
    } else {
      set groups {}
      foreach group [bisect_load [dict get $parts $index] $::unit_cap $::region_load $::region_fanout] {
        lappend groups [lmap unit $group {lindex $unit 2}]
      }
    }
    foreach group $groups {
      if {![llength $group]} continue
      dict incr ::trunk_index $prefix
      set number [dict get $::trunk_index $prefix]
      set buffer [new_buffer $::trunk_master "clock_trunk_${prefix}_h${level}_$number" $point]
      move_loads $group [buffer_output_net $buffer]
      lappend inputs [buffer_input $buffer]
      dict incr ::created trunk
    }
  }
  return $inputs
}

# From one root to its loads: a leaf tree below every enable gate and below
# each cluster of the root's own registers and macro clock pins, then the
# trunk from the root down to those units.
proc distribute {driver_net prefix} {
  set gates {}
  set sinks {}
  foreach item [sink_items $driver_net] {
    set inst [[lindex $item 2] getInst]
    if {[is_gate $inst]} {
      lappend gates $inst
    } else {
      lappend sinks $item
    }
  }
  set units {}
  foreach gate $gates {
    lappend units {*}[gate_tree $gate]
  }
  if {[llength $sinks]} {
    lappend units {*}[leaf_tree $sinks $prefix]
  }
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set ::node_offset [next_offset]
  foreach input [branch [node_point [pin_point $driver]] [trunk_box $prefix $units] $units $prefix 1] {
    $input connect $driver_net
  }
}

# Each root's trunk stands off the common node points by its own step on a
# grid of two routing cells, so that the buffers of the 34 trunks spread over
# about 70 by 70 um at each node instead of piling into the same routing
# cells. Every node of one trunk moves by the same step.
set ::node_steps   6
set ::node_pitch   [expr {13800 * $::dbu / 1000}]
set ::node_ordinal 0
set ::node_offset  {0 0}

proc next_offset {} {
  set index [expr {$::node_ordinal % ($::node_steps * $::node_steps)}]
  incr ::node_ordinal
  set half [expr {($::node_steps - 1) / 2.0}]
  list [expr {round((($index % $::node_steps) - $half) * $::node_pitch)}] \
    [expr {round(($index / $::node_steps - $half) * $::node_pitch)}]
}

# A node that falls on an SRAM first moves out of it far enough for the
# whole grid of steps to stand in the channel beside it.
proc node_point {point} {
  lassign $point x y
  set margin [expr {round(($::node_steps / 2.0 + 0.5) * $::node_pitch)}]
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
      [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
      [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
  }
  lassign $::node_offset dx dy
  list [expr {$x + $dx}] [expr {$y + $dy}]
}

# Every clk path halves the whole core, so that all its regions are reached
# over the same length. hclk's loads stand together in the north gap, so its
# trunk halves only the box around its own units.
proc trunk_box {prefix units} {
  if {$prefix ne "hclk"} {
    return $::core_box
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set margin 1000
  list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
}

# ---------------------------------------------------------------- roots

set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4"} continue
  if {[string match *enable_gate_* [$inst getName]]} continue
  lappend root_gates $inst
}

# Each clock port feeds its root net through a chain of buffers, the first
# at the port, that ends in the middle of the root gates. The root net drives
# the root gates, beside a balance buffer that stands in for a root gate on
# the way to the port's own ungated loads.
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads {}
  set roots {}
  set points {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    lappend points [pin_point $iterm]
    if {[$iterm getInst] in $root_gates} {
      lappend roots $iterm
    }
  }
  set box [$bterm getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[llength $roots]} {
    set root_point [centroid [lmap iterm $roots {pin_point $iterm}]]
  } else {
    set root_point [centroid $points]
  }

  lassign $start x0 y0
  lassign $root_point x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil(double($length) / $::chain_step)))}]
  set feed $port_net
  for {set step 0} {$step < $steps} {incr step} {
    set fraction [expr {$steps > 1 ? double($step) / ($steps - 1) : 0.0}]
    set point [list [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]]
    set buffer [new_buffer $::trunk_master "clock_trunk_${port}_chain_$step" $point]
    [buffer_input $buffer] connect $feed
    set feed [buffer_output_net $buffer]
    dict incr ::created trunk
  }

  set root_net $feed
  set balance [new_buffer $::trunk_master "clock_trunk_${port}_balance" $root_point]
  [buffer_input $balance] connect $root_net
  move_loads $roots $root_net
  set others {}
  foreach iterm $loads {
    if {$iterm ni $roots} {
      lappend others $iterm
    }
  }
  move_loads $others [buffer_output_net $balance]
  dict incr ::created trunk

  distribute [buffer_output_net $balance] $port
}

foreach gate $root_gates {
  set prefix [string map {/ _ . _ [ "" ] "" \\ ""} [$gate getName]]
  distribute [[$gate findITerm GCLK] getNet] $prefix
}

utl::report [format "clock trunk: %d trunk buffers, %d cluster buffers, %d leaf buffers, %d gate clones" \
  [dict get $::created trunk] [dict get $::created unit] [dict get $::created leaf] [dict get $::created clone]]

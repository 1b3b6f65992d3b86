# ============================================================================
# clock_trunk.tcl : clock trunks, gate clones and leaf clusters
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- settings

set ::trunk_master  [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set ::leaf_master   [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set ::gate_master   [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set ::leaf_fanout   16
set ::small_gate_fanout 8
set ::leaf_span     [expr {200 * $dbu}]
set ::dbu           $dbu

# Name, largest fanout and largest half perimeter in um of each trunk level.
# A net of a clkbuf_16 that spans the die (0.86 pF) took 1.07 ns at the slow
# corner, so every level has a span, and the long wires from the driver to
# the feeders each get a spine buffer of their own.
set ::trunk_levels {
  {tile   16  400}
  {feeder  6  800}
}

# One buffer at the port drives the met4 and met5 wire to the centre. The
# wire's delay is small against a buffer stage halfway.
set ::chain_step    [expr {4000 * $dbu}]
set ::core_box      [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::block         $block
set ::created       {trunk 0 leaf 0 clone 0}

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

# ---------------------------------------------------------------- gate clones

# An enable gate with more loads than a leaf cluster is cloned, each clone
# with the same enable and test enable, so that every gate drives its
# registers directly and no tree is needed below the gates. A gate with more
# than eight loads takes the stronger cell.
proc clone_gate {gate prefix} {
  set output [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_gate [$iterm getInst]]} {
      utl::error FLW 941 "clock trunk: gate [[$iterm getInst] getName] behind gate [$gate getName]"
    }
    lassign [pin_point $iterm] x y
    lappend items [list $x $y $iterm]
  }
  set groups [bisect $items $::leaf_fanout $::leaf_span]
  set gates [list $gate]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_clone_$index"
    set points {}
    set loads {}
    foreach item $group {
      lappend points [lrange $item 0 1]
      lappend loads [lindex $item 2]
    }
    lassign [legal_point [centroid $points]] x y
    set clone [odb::dbInst_create $::block [$gate getMaster] $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $::block "${name}_clock"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    move_loads $loads $net
    lappend gates $clone
    dict incr ::created clone
  }
  foreach copy $gates group $groups {
    if {[llength $group] > $::small_gate_fanout} {
      $copy swapMaster $::gate_master
    }
  }
  if {[llength $groups] > 1} {
    set points {}
    foreach item [lindex $groups 0] {
      lappend points [lrange $item 0 1]
    }
    lassign [legal_point [centroid $points]] x y
    $gate setLocation $x $y
  }
  return $gates
}

# ---------------------------------------------------------------- distribution

# From one driver to its loads: a spine, the trunk levels, and then the enable gates or a leaf buffer for each cluster of
# registers and macro clock pins.
proc distribute {driver_net prefix} {
  set gates {}
  set leaves {}
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend gates $inst
    } else {
      lassign [pin_point $iterm] x y
      lappend leaves [list $x $y $iterm]
    }
  }

  # Units to be fed: enable gates with their clones, and leaf buffers
  set units {}
  foreach gate $gates {
    foreach copy [clone_gate $gate $prefix] {
      lappend units [concat [pin_point [$copy findITerm CLK]] [list [$copy findITerm CLK]]]
    }
  }
  set index 0
  foreach group [bisect $leaves $::leaf_fanout $::leaf_span] {
    if {![llength $group]} continue
    set points {}
    set loads {}
    foreach item $group {
      lappend points [lrange $item 0 1]
      lappend loads [lindex $item 2]
    }
    set buffer [new_buffer $::leaf_master "clock_leaf_${prefix}_$index" [centroid $points]]
    move_loads $loads [buffer_output_net $buffer]
    lappend units [concat [pin_point [buffer_input $buffer]] [list [buffer_input $buffer]]]
    dict incr ::created leaf
    incr index
  }

  # Buffers over ever larger clusters, tiles and then feeders. Every driver
  # gets both levels, so that every register sits the same number of stages
  # below its root.
  foreach level $::trunk_levels {
    lassign $level name fanout span
    set index 0
    set next {}
    foreach group [bisect $units $fanout [expr {$span * $::dbu}]] {
      set points {}
      set loads {}
      foreach unit $group {
        lappend points [lrange $unit 0 1]
        lappend loads [lindex $unit 2]
      }
      set buffer [new_buffer $::trunk_master "clock_trunk_${prefix}_${name}_$index" [centroid $points]]
      move_loads $loads [buffer_output_net $buffer]
      lappend next [concat [pin_point [buffer_input $buffer]] [list [buffer_input $buffer]]]
      dict incr ::created trunk
      incr index
    }
    set units $next
  }
  set feeders {}
  foreach unit $units {
    lappend feeders [lindex $unit 2]
  }

  # The spines sit at the driver, one for each feeder, so that the gate or
  # balance buffer drives one short net and each spine one long wire.
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set index 0
  foreach feeder $feeders {
    set spine [new_buffer $::trunk_master "clock_trunk_${prefix}_spine_$index" [pin_point $driver]]
    move_loads [list $feeder] [buffer_output_net $spine]
    [buffer_input $spine] connect $driver_net
    dict incr ::created trunk
    incr index
  }
}

# ---------------------------------------------------------------- roots

set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4"} continue
  if {[string match *enable_gate_* [$inst getName]]} continue
  lappend root_gates $inst
}

# Each clock port feeds its root buffer through a chain of buffers, the
# first at the port. The root buffer drives the root gates,
# beside a balance buffer that stands in for a root gate on the way to the
# port's own ungated loads.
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
    set root_point [pin_point [lindex $roots 0]]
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

utl::report "clock trunk: [dict get $::created trunk] trunk buffers, [dict get $::created leaf] leaf buffers, [dict get $::created clone] gate clones"

# ============================================================================
# clock_leaf.tcl : leaf trees below the last gates and cluster buffers
# ============================================================================

# ---------------------------------------------------------------- settings

# The cluster buffer is a clkbuf_4, whose delay at the slow corner comes
# within about 60 ps of the sdlclkp_4 gate's at these loads.
set ::leaf_master  [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::unit_master  [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set ::gate_master  [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

# Clusters are bounded by their estimated load, pins and wire, in fF. Leaf
# wires are taken at 0.17 fF/um, about the mean of met1 to met3 in the
# platform's RC table, because the router keeps nets into registers below met4.
set ::wire_cap     0.17
set ::sink_cap     2.4
set ::leaf_cap     7.5

# A leaf buffer drives at most 80 fF, which keeps the clock-pin slew near
# 100 ps at the typical corner.
set ::leaf_load    80
set ::leaf_fanout  16

# A unit (the last gate, or a cluster buffer where no gate is) drives at most
# 50 fF of leaf buffers and wire.
set ::unit_load    50
set ::unit_fanout  4

# ---------------------------------------------------------------- clusters

# Halves a set of items {x y payload} across its longer side until every
# part holds at most the given count and load. The wire of a part is its
# half perimeter, lengthened with the pin count as a Steiner tree is.
proc bisect_load {items pin_cap load count} {
  set n [llength $items]
  if {$n <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set wire [expr {double($width + $height) / $::dbu * ($n <= 3 ? 1.0 : 1.0 + 0.25 * sqrt($n - 3))}]
  if {$n <= $count && $n * $pin_cap + $::wire_cap * $wire <= $load} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {$n / 2}]
  concat [bisect_load [lrange $sorted 0 [expr {$half - 1}]] $pin_cap $load $count] \
    [bisect_load [lrange $sorted $half end] $pin_cap $load $count]
}

proc sink_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_point $iterm] x y
    lappend items [list $x $y $iterm]
  }
  return $items
}

proc item_points {items} {
  lmap item $items {lrange $item 0 1}
}

# Leaf clusters of the sinks, then units of neighbouring clusters. Each unit
# is a list of clusters, and each cluster a list of {x y iterm}. An SRAM
# clock pin gets a leaf buffer of its own, because in a cluster with
# registers the buffer can land beside the far edge of the macro.
proc leaf_units {items} {
  set clusters {}
  set registers {}
  foreach item $items {
    if {[[[[lindex $item 2] getInst] getMaster] isBlock]} {
      lappend clusters [concat [lrange $item 0 1] [list [list $item]]]
    } else {
      lappend registers $item
    }
  }
  foreach group [bisect_load $registers $::sink_cap $::leaf_load $::leaf_fanout] {
    if {![llength $group]} continue
    lappend clusters [concat [centroid [item_points $group]] [list $group]]
  }
  set units {}
  foreach group [bisect_load $clusters $::leaf_cap $::unit_load $::unit_fanout] {
    if {![llength $group]} continue
    lappend units [lmap cluster $group {lindex $cluster 2}]
  }
  return $units
}

# Centroid of a unit's leaf buffers, where the unit cell stands
proc unit_point {unit} {
  centroid [lmap cluster $unit {centroid [item_points $cluster]}]
}

# One leaf buffer for each cluster of a unit, fed from the unit's net
proc hang_leaves {unit net name} {
  set index 0
  foreach cluster $unit {
    set buffer [new_buffer $::leaf_master "${name}_$index" [centroid [item_points $cluster]]]
    move_loads [lmap item $cluster {lindex $item 2}] [buffer_output_net $buffer]
    [buffer_input $buffer] connect $net
    dict incr ::created leaf
    incr index
  }
}

# ---------------------------------------------------------------- ungated sinks

# Registers and macro clock pins that hang on a root net without a gate of
# their own get a cluster buffer for each unit. Returns the units' inputs as
# {x y iterm}.
proc leaf_tree {items prefix} {
  set inputs {}
  set index 0
  foreach unit [leaf_units $items] {
    set name "clock_leaf_${prefix}_$index"
    set buffer [new_buffer $::unit_master $name [unit_point $unit]]
    hang_leaves $unit [buffer_output_net $buffer] $name
    set input [buffer_input $buffer]
    lappend inputs [concat [pin_point $input] [list $input]]
    dict incr ::created unit
    incr index
  }
  return $inputs
}

# ---------------------------------------------------------------- gates

# Each enable gate takes the first of its units, and a clone with the same
# enable and test enable takes each further one. Every copy stands at its
# leaf buffers and drives them alone, so that its clock comes one leaf
# stage before its registers' and the enable path keeps the rest of the
# cycle. Returns the copies' clock inputs as {x y iterm}.
proc gate_tree {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set items {}
  foreach item [sink_items $output] {
    set inst [[lindex $item 2] getInst]
    if {[is_gate $inst]} {
      utl::error FLW 941 "clock leaf: gate [$inst getName] behind gate [$gate getName]"
    }
    lappend items $item
  }
  set prefix [string map {/ _ . _ [ "" ] "" \\ ""} [$gate getName]]
  set inputs {}
  set index 0
  foreach unit [leaf_units $items] {
    lassign [legal_point [unit_point $unit]] x y
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $::block "[$copy getName]_clock"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      dict incr ::created clone
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    hang_leaves $unit $net "clock_leaf_${prefix}_$index"
    set input [$copy findITerm CLK]
    lappend inputs [list $x $y $input]
    incr index
  }

  # One gate cell for every unit, so that gated and ungated units differ
  # only by the gate's delay over the cluster buffer's
  set copies [lmap input $inputs {[lindex $input 2] getInst}]
  foreach copy $copies {
    if {[$copy getMaster] ne $::gate_master} {
      $copy swapMaster $::gate_master
    }
  }
  return $inputs
}

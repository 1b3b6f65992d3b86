# ============================================================================
# pin_table.tcl : block outline and pins by side and layer
# ============================================================================

source [file join [file dirname [info script]] layout_rules.tcl]

read_db [require_file [env NSD_DB]]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- outline

puts [format "Die  %.2f x %.2f um, %.0f um2" [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}]]
puts [format "Core (%.2f, %.2f) to (%.2f, %.2f) um" [um [$core xMin]] [um [$core yMin]] \
  [um [$core xMax]] [um [$core yMax]]]
puts ""

# ---------------------------------------------------------------- macros

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient]]
  }
}
set rule "====================================  ==================================  ======  ==================  =================="
puts $rule
puts "Instance                              Master                              Orient  x (um)              y (um)"
puts $rule
foreach macro [lsort -integer -index 0 [lsort -integer -index 1 $macros]] {
  lassign $macro x0 y0 x1 y1 name master orient
  puts [format "%-36s  %-34s  %-6s  %7.2f to %7.2f  %7.2f to %7.2f" "``[string map {\\ {}} $name]``" \
    $master $orient [um $x0] [um $x1] [um $y0] [um $y1]]
}
puts $rule
puts ""

# ---------------------------------------------------------------- pin shapes

# The side is the die edge that a pin shape touches, and the position is
# its centre along that edge (x on north and south, y on west and east).
proc side_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

# A supply strap that is a pin can reach several edges, and its end may be a
# pin shape of its own, so supply pins are counted as strap ends per edge.
proc edges_of {box die} {
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  return $edges
}

set groups {}
set supplies {}
set sizes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base $name
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side  [side_of $box $die]
      set layer [[$box getTechLayer] getName]
      if {$side in {north south}} {
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        foreach edge [edges_of $box $die] {
          set centre [expr {$edge in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
          dict set supplies "$edge $layer $name" $centre 1
        }
        continue
      }
      dict lappend groups [list $side $layer $base [string tolower [$bterm getIoType]]] [list $bit $position]
      dict set sizes $layer [format "%.2f x %.2f" [um [$box getDX]] [um [$box getDY]]]
    }
  }
}
if {![dict size $groups]} {
  error "the database has no signal pins"
}

# ---------------------------------------------------------------- signal table

set order {west 0 north 1 east 2 south 3 inside 4}
set rows {}
dict for {key pins} $groups {
  lassign $key side layer base direction
  set bits {}
  set positions {}
  foreach pin $pins {
    lassign $pin bit position
    if {$bit ne ""} {
      lappend bits $bit
    }
    lappend positions $position
  }
  set positions [lsort -integer $positions]
  set port  $base
  set first --
  if {[llength $bits]} {
    set bits [lsort -integer $bits]
    set port "$base\[[lindex $bits end]:[lindex $bits 0]\]"
    set first [lindex [lsort -integer -index 1 $pins] 0 0]
  }
  lappend rows [list [dict get $order $side] [lindex $positions 0] $side $layer $port $direction \
    [llength $pins] [um [lindex $positions 0]] [um [lindex $positions end]] $first]
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# Positions run west to east on the north and south edges and south to north
# on the west and east edges. The bit at the first position gives the order.
set rule "======  =====  =====================  ======  ====  ==========  ==========  ========="
puts $rule
puts "Side    Layer  Port                   Dir     Pins  From (um)   To (um)     First bit"
puts $rule
foreach row $rows {
  lassign $row rank position side layer port direction count from to first
  puts [format "%-6s  %-5s  %-21s  %-6s  %4d  %10.2f  %10.2f  %9s" $side $layer "``$port``" \
    $direction $count $from $to $first]
}
puts $rule
puts ""

set total 0
dict for {key pins} $groups {
  incr total [llength $pins]
}
puts "Signal pins: $total"
dict for {layer size} $sizes {
  puts "Signal pin shape on $layer: $size um"
}
puts ""

# ---------------------------------------------------------------- supply pins

set rule "======  =====  =====  ==========="
puts $rule
puts "Side    Layer  Net    Strap ends"
puts $rule
foreach key [lsort -command {apply {{a b} {
  set order {west 0 north 1 east 2 south 3}
  expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}
}}} [lsort [dict keys $supplies]]] {
  lassign $key side layer name
  puts [format "%-6s  %-5s  %-5s  %11d" $side $layer $name [dict size [dict get $supplies $key]]]
}
puts $rule

# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set root   [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts layout_rules.tcl]
set fault  [expr {[info exists ::env(NSD_FAULT)] ? $::env(NSD_FAULT) : ""}]
set failed {}

proc fail {check message} {
  global failed
  lappend failed $check
  puts "FAIL $check: $message"
}

proc note {check message} {
  puts "     $check: $message"
}

# ---------------------------------------------------------------- flow settings

# Variables as config.mk and the files that it includes assign them (last
# assignment wins)
set settings {}
proc read_settings {path} {
  global settings root
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    } elseif {[regexp {^\s*include\s+\$\(NSD_ROOT\)/(\S+)\s*$} $line -> included]} {
      read_settings [file join $root $included]
    }
  }
  close $stream
}
read_settings $root/flow/config.mk

proc setting {name} {
  global settings
  expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}
}

# ---------------------------------------------------------------- database

read_db $::env(NSD_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Distance from the nearest reserved met4 track centre to the span [low, high]
proc track_clearance {low high} {
  set phase [expr {fmod($low - 0.46, 4.6)}]
  if {$phase < 0} { set phase [expr {$phase + 4.6}] }
  set width [expr {$high - $low}]
  if {$phase + $width >= 4.6} { return 0.0 }
  expr {min($phase, 4.6 - $phase - $width)}
}

# ---------------------------------------------------------------- planted faults

# NSD_FAULT=<check> plants one fault in the loaded copy, and the run must then
# fail that check. Each fault was seen to fail its own check on the placed
# database of place_04.
switch $fault {
  "" {}
  utilization {
    dict set settings NSD_UTILIZATION 40
  }
  channels {
    # Move the first SRAM that has a western neighbour to 30 um from it
    foreach inst $macros {
      set box [$inst getBBox]
      set gap ""
      foreach other $macros {
        set obox [$other getBBox]
        if {[$obox xMax] <= [$box xMin] && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
          set space [expr {[$box xMin] - [$obox xMax]}]
          if {$gap eq "" || $space < $gap} { set gap $space }
        }
      }
      if {$gap eq ""} continue
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] - $gap + 30 * $dbu}] [$box yMin]
      break
    }
  }
  pins {
    set bterm [$block findBTerm dump_valid]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    [lindex [$bterm getBPins] 0] setPlacementStatus PLACED
    place_pin -pin_name dump_valid -layer met3 -location [list [um [$die xMax]] [um [$box yMin]]] \
      -pin_size {1.0 0.3} -force_to_die_boundary
  }
  orientation {
    set inst [lindex $macros 0]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
  blockages {
    odb::dbObstruction_destroy [lindex [$block getObstructions] 0]
  }
  access {
    # Centre the first SRAM's first met4 signal pin on the nearest reserved
    # track (0.46 + 4.6 k um)
    set inst [lindex $macros 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
      if {"met4" ni $layers} continue
      set pin [$iterm getBBox]
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set period [expr {round(4.6 * $dbu)}]
      set track [expr {round(0.46 * $dbu) + round(double($centre - round(0.46 * $dbu)) / $period) * $period}]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[[$inst getBBox] xMin] + $track - $centre}] [[$inst getBBox] yMin]
      break
    }
  }
  edges {
    # 0.3 um east, which keeps the reserved-track clearance of the pins
    set inst [lindex $macros 0]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$inst getBBox] xMin] + round(0.3 * $dbu)}] [[$inst getBBox] yMin]
  }
  layers {
    dict set settings MAX_ROUTING_LAYER met5
  }
  padding {
    dict set settings PRE_DETAIL_PLACE_TCL ""
  }
  spacing {
    foreach inst [$block getInsts] {
      if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        set x [[$inst getBBox] xMin]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] [[$inst getBBox] yMin]
        break
      }
    }
  }
  scan {
    foreach inst [$block getInsts] {
      if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] disconnect
        break
      }
    }
  }
  default {
    puts "unknown fault $fault"
    exit 2
  }
}
if {$fault ne ""} {
  puts "planted fault: $fault"
}

# ================================================================ outline

# ---------------------------------------------------------------- utilization

# The outline gives 46% of the core to the synthesized cells and macros, as
# counted on the synthesized netlist, within 0.5 points.
lassign [cell_area [read_block $::env(NSD_SYNTH_DB)]] cell_area macro_area
set utilization [expr {100.0 * ($cell_area + $macro_area) / [core_area $block]}]
set target [setting NSD_UTILIZATION]
if {$target ne "46" || abs($utilization - 46.0) > 0.5} {
  fail utilization [format "%.2f%% of the core at the floorplan, setting %s, target 46%%" $utilization $target]
} else {
  note utilization [format "%.2f%% at the floorplan" $utilization]
}

set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.5) > 0.001 || [setting NSD_ASPECT] ne "1.5"} {
  fail utilization [format "die aspect %.4f, setting %s, target 1.5" $aspect [setting NSD_ASPECT]]
}

set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
if {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins] > [expr {$dbu}]} {
  fail utilization "core margins differ by more than 1 um: [lmap m $margins {um $m}]"
}

# ================================================================ SRAMs

# ---------------------------------------------------------------- orientation

foreach inst $macros {
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    fail orientation "[$inst getName] is [$inst getOrient], not turned by 90 degrees"
  }
}

# ---------------------------------------------------------------- channels

# Every edge with pins keeps 60 um to the next SRAM or the core edge, except
# an end that faces the core's north or south edge, which keeps a routing
# band of four routing cells (27.6 um) without rows.
proc pin_edges {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    foreach {edge distance} [list west [expr {[$pin xMin] - [$box xMin]}] \
                                  east [expr {[$box xMax] - [$pin xMax]}] \
                                  south [expr {[$pin yMin] - [$box yMin]}] \
                                  north [expr {[$box yMax] - [$pin yMax]}]] {
      if {$distance == 0} {
        dict set edges $edge 1
      }
    }
  }
  dict keys $edges
}

proc overlaps {low high other_low other_high} {
  expr {$low < $other_high && $other_low < $high}
}

foreach inst $macros {
  set box [$inst getBBox]
  foreach edge [pin_edges $inst] {
    switch $edge {
      west  { set to_core [expr {[$box xMin] - [$core xMin]}] }
      east  { set to_core [expr {[$core xMax] - [$box xMax]}] }
      south { set to_core [expr {[$box yMin] - [$core yMin]}] }
      north { set to_core [expr {[$core yMax] - [$box yMax]}] }
    }
    set to_macro 1e12
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      set beside_y [overlaps [$box yMin] [$box yMax] [$obox yMin] [$obox yMax]]
      set beside_x [overlaps [$box xMin] [$box xMax] [$obox xMin] [$obox xMax]]
      switch $edge {
        west  { if {$beside_y && [$obox xMax] <= [$box xMin]} { set to_macro [expr {min($to_macro, [$box xMin] - [$obox xMax])}] } }
        east  { if {$beside_y && [$obox xMin] >= [$box xMax]} { set to_macro [expr {min($to_macro, [$obox xMin] - [$box xMax])}] } }
        south { if {$beside_x && [$obox yMax] <= [$box yMin]} { set to_macro [expr {min($to_macro, [$box yMin] - [$obox yMax])}] } }
        north { if {$beside_x && [$obox yMin] >= [$box yMax]} { set to_macro [expr {min($to_macro, [$obox yMin] - [$box yMax])}] } }
      }
    }
    set band [expr {$edge in {south north} && $to_macro > 1e11}]
    if {[um $to_macro] < 60.0 || ([um $to_core] < 60.0 && !$band) || ($band && [um $to_core] < 27.6 - 1e-3)} {
      fail channels [format "%s %s edge has %.1f um of channel" [$inst getName] $edge \
        [um [expr {min($to_core, $to_macro)}]]]
    }
  }
  # An end that faces up with pins stands at least NSD_MACRO_END past a
  # routing cell edge and as far short of the next, so that its pins share a
  # routing cell with the channel
  set offset [expr {round([setting NSD_MACRO_END] * $dbu)}]
  set gcell  [expr {round(6.9 * $dbu)}]
  set into   [expr {[$box yMax] % $gcell}]
  if {"north" in [pin_edges $inst] && ($into < $offset || $into > $gcell - $offset)} {
    fail channels [format "%s north end at y = %.3f um stands %.3f um past a routing cell edge, not %s to %.1f um" \
      [$inst getName] [um [$box yMax]] [um $into] [setting NSD_MACRO_END] [expr {6.9 - [setting NSD_MACRO_END]}]]
  }
}

# No row enters a routing band
set south_band [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set north_band [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_band || [$box yMax] > $north_band} {
    fail channels [format "row %s at y = %.2f um lies in a routing band" [$row getName] [um [$box yMin]]]
    break
  }
}

# ---------------------------------------------------------------- pin access

# Every used met4 pin of every SRAM lies between reserved tracks, at least a
# half wire and a spacing (0.15 + 0.3 um) from the reserved track's centre.
set worst 1e9
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set on_met4 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "met4"} { set on_met4 1 }
      }
    }
    if {!$on_met4} continue
    set pin [$iterm getBBox]
    set clearance [track_clearance [um [$pin xMin]] [um [$pin xMax]]]
    set worst [expr {min($worst, $clearance)}]
    if {$clearance < 0.45} {
      fail access [format "%s/%s is %.3f um from a reserved track" [$inst getName] \
        [[$iterm getMTerm] getName] $clearance]
    }
  }
}
note access [format "closest used met4 pin is %.3f um from a reserved track" $worst]

# ---------------------------------------------------------------- edge tracks

# The met4 track outside a used met4 pin on an SRAM's west or east edge
# (tracks at 0.46 + 0.92 i um) either overlaps the pin, with its centre at
# most 0.12 um outside the edge, or leaves the 0.3 um spacing to a via3's
# 0.33 um met4 pad, with its centre at least 0.465 um outside. It is not a
# reserved track (i mod 5 = 0).
proc outward_gap {x direction} {
  set phase [expr {fmod($x - 0.46, 0.92)}]
  if {$phase < 0} { set phase [expr {$phase + 0.92}] }
  if {$direction eq "west"} {
    return $phase
  }
  expr {fmod(0.92 - $phase, 0.92)}
}
set edge_pins 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set on_met4 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "met4"} { set on_met4 1 }
      }
    }
    if {!$on_met4} continue
    set pin [$iterm getBBox]
    set tracks {}
    if {[$pin xMin] == [$box xMin]} {
      set gap [outward_gap [um [$pin xMin]] west]
      lappend tracks [list $gap [expr {[um [$pin xMin]] - $gap}]]
    }
    if {[$pin xMax] == [$box xMax]} {
      set gap [outward_gap [um [$pin xMax]] east]
      lappend tracks [list $gap [expr {[um [$pin xMax]] + $gap}]]
    }
    foreach track $tracks {
      lassign $track gap x
      incr edge_pins
      if {$gap > 0.12 + 1e-6 && $gap < 0.465 - 1e-6} {
        fail edges [format "%s/%s: the met4 track outside the pin lies %.3f um from the edge, not up to 0.12 or from 0.465 um" \
          [$inst getName] [[$iterm getMTerm] getName] $gap]
      } elseif {round(($x - 0.46) / 0.92) % 5 == 0} {
        fail edges [format "%s/%s: the met4 track outside the pin, %.3f um from the edge, is a reserved track" \
          [$inst getName] [[$iterm getMTerm] getName] $gap]
      }
    }
  }
}
if {$edge_pins == 0} {
  fail edges "no used met4 pin found on an SRAM's west or east edge"
}
note edges "$edge_pins used met4 pins on SRAM west and east edges checked"

# ================================================================ routing

# ---------------------------------------------------------------- reserved-track blockages

# Each reserved track is covered from the south to the north die edge by met4
# blockages, except where an SRAM stands.
set spans {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met4"} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend spans $centre [list [$box yMin] [$box yMax]]
}
set period [expr {round(4.6 * $dbu)}]
set width  [[[$db getTech] findLayer met4] getWidth]
set tracks 0
for {set x [expr {round(0.46 * $dbu)}]} {$x + $width / 2 <= [$die xMax]} {incr x $period} {
  incr tracks
  set covered {}
  if {[dict exists $spans $x]} {
    set covered [dict get $spans $x]
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] <= $x - $width / 2 && $x + $width / 2 <= [$box xMax]} {
      lappend covered [list [$box yMin] [$box yMax]]
    }
  }
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span low high
    if {$low > $y} break
    set y [expr {max($y, $high)}]
  }
  if {$y < [$die yMax]} {
    fail blockages [format "reserved track at x = %.2f um is open from y = %.2f um" [um $x] [um $y]]
  }
}
note blockages "$tracks reserved tracks checked"

# ---------------------------------------------------------------- signal layers

if {[setting MAX_ROUTING_LAYER] ne "met4" || [setting MIN_ROUTING_LAYER] ni {"" met1}} {
  fail layers "signal layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER], not met1-met4"
}

# ---------------------------------------------------------------- pins

set sides {
  dump_*   {west  met3}
  sym_*    {east  met3}
  dec_*    {east  met3}
  ahb_*    {north met2}
  irq      {north met2}
  hclk     {north met2}
  hresetn  {north met2}
  clk      {south met2}
  rst_n    {south met2}
  scan_*   {south met2}
  test_mode {south met2}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {pattern place} $sides {
    if {[string match $pattern $name]} { set want $place; break }
  }
  if {$want eq ""} {
    fail pins "$name belongs to no interface"
    continue
  }
  lassign $want side layer
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $on $side] || [[$box getTechLayer] getName] ne $layer} {
        fail pins "$name is on [[$box getTechLayer] getName] away from the $side edge"
      }
    }
  }
}

# ================================================================ placement

# ---------------------------------------------------------------- padding

# Padding is set before every placement and legalization, for every core
# master with five or more signal pins, and the placed cells keep one free
# site on each side.
foreach hook {PRE_GLOBAL_PLACE_TCL PRE_RESIZE_TCL PRE_DETAIL_PLACE_TCL} {
  if {[file tail [setting $hook]] ne "padding.tcl"} {
    fail padding "$hook does not set the padding"
  }
}

# The clock tree stage and the routing hook set it in their own scripts, so
# every legalization there must follow a padding.tcl.
foreach script [list $root/flow/scripts/clock_tree.tcl \
                     $root/flow/scripts/[file tail [setting PRE_GLOBAL_ROUTE_TCL]]] {
  set stream [open $script]
  set text [read $stream]
  close $stream
  set padded 0
  set steps 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+.*padding\.tcl} $line]} {
      set padded 1
    } elseif {[regexp {^\s*(detailed_placement|global_route)\M} $line]} {
      incr steps
      if {!$padded} {
        fail padding "[file tail $script] legalizes or routes before setting the padding"
      }
      set padded 0
    }
  }
  if {[file tail $script] ne "clock_tree.tcl" && ![regexp {source\s+.*padding\.tcl} $text]} {
    fail padding "[file tail $script] does not set the padding"
  }
}
set dense [pin_dense_masters $db]
lassign [padding_sites $block $dense] padded rows filled open faults taps
foreach fault $faults {
  fail spacing $fault
}
note spacing "$padded placed cells of [dict size $dense] pin-dense masters"

# ================================================================ scan

# ---------------------------------------------------------------- scan flops

# Every flop is a scan flop whose scan enable is scan_en, directly or through
# the buffers that repair puts on its fanout. Enable flops (edfxtp) get
# their scan twins when the chains are stitched.
set scan_nets [dict create [[$block findBTerm scan_en] getNet] 1]
set frontier [dict keys $scan_nets]
while {[llength $frontier]} {
  set ahead {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ![dict exists $scan_nets $output]} {
        dict set scan_nets $output 1
        lappend ahead $output
      }
    }
  }
  set frontier $ahead
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $master] && !([regexp {^sky130_fd_sc_hd__edf} $master]
                                                    && [info exists ::env(NSD_STAGE)]
                                                    && $::env(NSD_STAGE) eq "place")} {
    fail scan "[$inst getName] is a $master without scan"
  } elseif {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
    incr flops
    if {![dict exists $scan_nets [[$inst findITerm SCE] getNet]]} {
      fail scan "[$inst getName] does not take scan_en"
    }
  }
}
note scan "$flops scan flops"

# ---------------------------------------------------------------- chains

# Eight chains, seven on clk and one on hclk, from scan_in[k] to scan_out[k].
# Hold repair puts buffers and delay cells into the links, so a link may pass
# through single-input cells.
proc next_scan_input {net seen} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set ahead {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && ![dict exists $seen $inst]} {
          return $iterm
        }
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
          lappend ahead [[$inst findITerm X] getNet]
        }
      }
    }
    set frontier $ahead
  }
  return "NULL"
}

proc reaches_port {net name} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set ahead {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
          lappend ahead [[$inst findITerm X] getNet]
        }
      }
    }
    set frontier $ahead
  }
  return 0
}

proc chain_length {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    set iterm [next_scan_input $net $seen]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    dict set seen $inst 1
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [reaches_port $net "scan_out\[$index\]"]} {
      return $length
    }
  }
  return -1
}

# The chains are stitched in the clock tree stage, so a placed database has
# none and is not judged for them.
if {[info exists ::env(NSD_STAGE)] && $::env(NSD_STAGE) eq "place"} {
  note chains "not judged on the placed database, the chains are stitched with the clock tree"
} else {
  set stitched 0
  for {set index 0} {$index < 8} {incr index} {
    set length [chain_length $block $index]
    if {$length > 0} {
      incr stitched
      note chains "chain $index: $length flops"
    } else {
      fail chains "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    }
  }
  note chains "$stitched of 8 chains stitched"
}

# ================================================================ verdict

# A check of this script listed in signoff/pending as floorplan.CHECK, with
# its reason, is reported open. It is still run and printed above. A row
# whose check passes fails the run, as seen with a planted floorplan.spacing.
set open {}
if {[file exists $root/signoff/pending]} {
  set stream [open $root/signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*floorplan\.(\w+)\s+(\S.*)$} $line -> check reason]} {
      dict set open $check $reason
    }
  }
  close $stream
}

set failed [lsort -unique $failed]
set missed {}
foreach check $failed {
  if {[dict exists $open $check]} {
    puts "OPEN $check: [dict get $open $check]"
  } else {
    lappend missed $check
  }
}
foreach check [dict keys $open] {
  if {$check ni $failed} {
    puts "FAIL pending: nothing fails under floorplan.$check, remove the row"
    lappend missed pending
  }
}
if {[llength $missed]} {
  puts "check_floorplan: FAIL ([join $missed {, }])"
  exit 1
}
if {[llength $failed]} {
  puts "check_floorplan: OPEN ([join $failed {, }])"
} else {
  puts "check_floorplan: PASS"
}

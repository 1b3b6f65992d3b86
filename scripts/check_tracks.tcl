# ============================================================================
# check_tracks.tcl : no metal on the reserved met4 tracks
# ============================================================================

source [file join [file dirname [info script]] layout_rules.tcl]

run_check tracks {
  load_design
  set block [ord::get_db_block]

  # ---------------------------------------------------------------- reserved tracks

  # The reserved tracks must lie on the database's met4 track grid, with its
  # pitch of 0.92 um, or the router and the rule disagree on them.
  lassign [reserved_tracks $block] origin period half tracks step
  lassign [met4_track_grid $block] grid_origin grid_count grid_step
  if {$grid_step != $step || ($origin - $grid_origin) % $grid_step != 0} {
    error [format "met4 track grid starts at %.3f um with a pitch of %.3f um, off the reserved track at %.3f um" \
      [um $grid_origin] [um $grid_step] [um $origin]]
  }
  if {![dict size $tracks]} {
    error "no reserved track found"
  }
  set spans 0
  dict for {x open} $tracks {
    incr spans [llength $open]
  }
  puts [format "tracks: %d reserved met4 tracks (x = %.2f + %.2f i um, %.2f um wide), %d spans open outside the SRAMs" \
    [dict size $tracks] [um $origin] [um $period] [um [expr {2 * $half}]] $spans]
  if {![whole_design]} {
    puts [format "tracks: block cells '%s' in the outline (%.3f %.3f) (%.3f %.3f)" \
      [scope_pattern] {*}[lmap value [block_outline $block] {um $value}]]
  }

  # The flow's blockages must lie on exactly these tracks, or the two
  # disagree on which tracks are reserved.
  set blocked {}
  set elsewhere 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "met4"} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $tracks $centre] && [$box getDX] == 2 * $half} {
      dict set blocked $centre 1
    } else {
      incr elsewhere
    }
  }
  set unblocked 0
  dict for {x open} $tracks {
    if {[llength $open] && ![dict exists $blocked $x]} {
      incr unblocked
    }
  }
  puts "tracks: met4 blockages of the flow on [dict size $blocked] of them, $elsewhere met4 blockages elsewhere"

  # Blockages are judged on the block's own database only. A chip database
  # need not carry them, since the chip routes on these tracks, and the
  # flow's final DEF leaves them out.
  set judge_blockages [expr {[whole_design] && [env NSD_DEF] eq ""}]
  if {!$judge_blockages} {
    puts "tracks: blockages not judged on [design_file]"
  }

  # ---------------------------------------------------------------- shapes

  # A shape is on a reserved track when it overlaps the track's minimum-width
  # wire, inside a span that the flow keeps open.
  lassign [trunk_nets $block] trunks cells
  set starts {}
  foreach name [dict keys $trunks] {
    lappend starts [$block findNet $name]
  }
  set clocks [clock_nets_from $starts]
  set counts {}
  foreach kind {signal clock supply} {
    foreach figure {nets shapes wires vias} {
      dict set counts $kind,$figure 0
    }
  }
  set hits {}
  set boundary 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set kind supply
    } elseif {![net_in_scope $net]} {
      incr boundary
      continue
    } elseif {[dict exists $clocks [$net getName]] || [$net getSigType] eq "CLOCK"} {
      set kind clock
    } else {
      set kind signal
    }
    set shapes [concat [wire_shapes $net] [special_shapes $net]]
    if {![llength $shapes]} continue
    dict incr counts $kind,nets
    foreach shape $shapes {
      lassign $shape layer via x0 y0 x1 y1
      if {$layer ne "met4"} continue
      dict incr counts $kind,shapes
      set index [expr {max(0, ($x0 - $half - $origin) / $period)}]
      for {set x [expr {$origin + $index * $period}]} {$x - $half < $x1} {incr x $period} {
        if {$x + $half <= $x0 || ![dict exists $tracks $x]} continue
        foreach span [dict get $tracks $x] {
          lassign $span low high
          if {$y0 < $high && $low < $y1} {
            dict incr counts $kind,[expr {$via ? "vias" : "wires"}]
            lappend hits [format "%s net %s: met4 %s (%.3f %.3f) (%.3f %.3f) on the track at x = %.2f" \
              $kind [$net getName] [expr {$via ? "via" : "wire"}] \
              [um $x0] [um $y0] [um $x1] [um $y1] [um $x]]
            break
          }
        }
      }
    }
  }

  # ---------------------------------------------------------------- figures

  set total 0
  foreach kind {signal clock supply} {
    puts [format "tracks: %-6s %6d nets  %8d met4 shapes  on reserved tracks: %d wires, %d vias" $kind \
      [dict get $counts $kind,nets] [dict get $counts $kind,shapes] \
      [dict get $counts $kind,wires] [dict get $counts $kind,vias]]
    incr total [expr {[dict get $counts $kind,wires] + [dict get $counts $kind,vias]}]
  }
  if {![whole_design]} {
    puts "tracks: $boundary nets not wholly inside the block, not judged"
  }
  foreach hit [lrange $hits 0 19] {
    puts "tracks:   $hit"
  }
  if {[llength $hits] > 20} {
    puts "tracks:   ... [expr {[llength $hits] - 20}] more"
  }

  # ---------------------------------------------------------------- verdict

  set failures {}
  if {$unblocked && $judge_blockages} {
    lappend failures "$unblocked reserved tracks carry no blockage of the flow"
  }
  if {$total} {
    lappend failures "$total met4 shapes on reserved tracks"
  }
  foreach kind {signal clock} {
    if {![dict get $counts $kind,nets]} {
      lappend failures "no routed $kind net in [design_file]"
    }
  }
  if {![dict get $counts supply,shapes]} {
    lappend failures "no met4 supply strap found"
  }
  verdict tracks $failures
}

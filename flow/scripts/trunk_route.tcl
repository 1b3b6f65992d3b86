# ============================================================================
# trunk_route.tcl : clock trunks routed ahead of the signals
# ============================================================================

# The trunk nets are routed alone, in a session of their own, on met3 to
# met5, and their wires are copied into this session before the signals are
# routed around them. Routed together with the signals on met1 to met5,
# the trunks of release 1.0 kept 39 mm of wire on met1 to met3. On met4 and
# met5 alone the router cannot reach the trunk cells' pins, whose via
# stacks must meet a free met4 track.

set ::trunk_hooks [file dirname [info script]]

# ---------------------------------------------------------------- trunk nets

# Nets on the pins of the trunk cells, as clock_guides.tcl takes them
proc trunk_route_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# ---------------------------------------------------------------- wire copy

# A routed net of another database is replayed into a net of this one, path
# by path, so that junctions, extensions and vias stay as drawn. The kit's
# rules give the trunks no non-default rule.
proc trunk_copy_wire {source target} {
  set block [$target getBlock]
  set tech  [[ord::get_db] getTech]
  set wire  [$source getWire]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set copy    [odb::dbWire_create $target]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  $encoder begin $copy
  set ids {}
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION ||
        $op == $::odb::dbWireDecoder_SHORT} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type  [$decoder getWireType]
      if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
        utl::error FLW 971 "trunk route: [$source getName] has a non-default rule"
      }
      if {$op == $::odb::dbWireDecoder_PATH} {
        $encoder newPath $layer $type
      } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
        $encoder newPath [dict get $ids [$decoder getJunctionValue]] $type
      } else {
        $encoder newPathShort [dict get $ids [$decoder getJunctionValue]] $layer $type
      }
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$tech findVia [[$decoder getTechVia] getName]]
      dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set name [[$decoder getVia] getName]
      set via  [$block findVia $name]
      if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaParams [[$decoder getVia] getViaParams]
      }
      dict set ids [$decoder getJunctionId] [$encoder addVia $via]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      # The decoder returns a patch's offsets only by reference, so they
      # are read from the wire's data, where they follow the opcode.
      set index [$decoder getJunctionId]
      $encoder addRect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      set inst  [$block findInst [[$iterm getInst] getName]]
      $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
    } else {
      utl::error FLW 972 "trunk route: opcode $op in the wire of [$source getName]"
    }
  }
  $encoder end
  if {[$copy length] != [$wire length]} {
    utl::error FLW 973 "trunk route: [$source getName] copied with [$copy length] of [$wire length] entries"
  }
}

# ---------------------------------------------------------------- trunk route

# The current database has no wires and a guide for every net. The trunk
# session routes the trunk nets alone, and the trunk nets of this session
# then take its wires and lose their guides, so that the detailed router
# keeps those wires and routes the other nets around them. Their guides are
# kept for trunk_restore_guides.
proc trunk_route {threads} {
  set block  [ord::get_db_block]
  set folder [file join $::env(RESULTS_DIR) trunk_route]
  file mkdir $folder
  set input  [file join $folder trunks_in.odb]
  set output [file join $folder trunks.odb]
  file delete -force $output
  write_db $input

  set child [file join $::trunk_hooks trunk_route_alone.tcl]
  set log   [file join $::env(LOG_DIR) 5_5_fix_trunks.log]
  set drc   [file join $::env(REPORTS_DIR) 5_fix_trunks_drc.rpt]
  if {[catch {exec env NSD_TRUNK_IN=$input NSD_TRUNK_OUT=$output NSD_TRUNK_DRC=$drc \
        openroad -no_init -threads $threads -exit $child > $log 2>@1} message]} {
    utl::error FLW 974 "trunk route: the trunk session failed ($message), see $log"
  }
  if {![file exists $output]} {
    utl::error FLW 975 "trunk route: no database from the trunk session, see $log"
  }

  set routed [odb::dbDatabase_create]
  odb::read_db $routed $output
  set source [[$routed getChip] getBlock]
  set copied 0
  set ::trunk_guides {}
  dict for {name net} [trunk_route_nets $block] {
    set other [$source findNet $name]
    if {$other eq "NULL" || [$other getWire] eq "NULL"} {
      utl::error FLW 976 "trunk route: trunk net $name is not routed in the trunk session"
    }
    trunk_copy_wire $other $net
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    dict set ::trunk_guides $name $kept
    incr copied
  }
  odb::dbDatabase_destroy $routed
  utl::report "trunk route: wires of $copied trunk nets copied from the trunk session"
}

# ---------------------------------------------------------------- guides back

# Once the other nets are routed, the trunk nets take their guides back. In
# the first run of this stage (fix_18) they had none in the antenna rounds,
# and seven trunk nets that an antenna round changed were left without
# wires by the incremental global and detailed routes.
proc trunk_restore_guides {} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name guides} $::trunk_guides {
    set net [$block findNet $name]
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested term
      set rect [odb::Rect trunk_rect $x0 $y0 $x1 $y1]
      set made [odb::dbGuide_create $net $layer $via $rect $congested]
      if {$term} {
        $made setIsConnectedToTerm 1
      }
      rename $rect ""
      incr restored
    }
  }
  utl::report "trunk route: $restored guides of [dict size $::trunk_guides] trunk nets restored"
}

# ---------------------------------------------------------------- open nets

# Every net with two or more terminals must carry a wire.
proc trunk_check_routed {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW 977 "fix: [llength $open] nets without wires, e.g. [lrange $open 0 4]"
  }
}

# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- settings

# Seven chains on clk and one on hclk, each from scan_in[i] to scan_out[i]
set clk_chains  7
set hclk_chain  7
set band_height [expr {40 * $dbu}]

# ---------------------------------------------------------------- clock domain of each flop

# Walks from a clock pin up through buffers, inverters and clock gates to the
# port that drives it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ---------------------------------------------------------------- enable flops

# The floorplan swaps the plain flops (df*). Flops with a data enable
# (edfxtp) become their scan twins here, placed where they stand, and the
# legalization after the tree makes room for the wider cell.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(edf[a-z]+_[0-9]+)$} $name -> flop]} continue
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    utl::error FLW 935 "scan stitch: no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  $inst rename "${inst_name}_replaced"
  set scan [odb::dbInst_create $block $twin $inst_name]
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  if {![dict exists $nets Q]} {
    set hold [odb::dbNet_create $block "${inst_name}_scan_hold"]
    [$scan findITerm Q] connect $hold
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
utl::report "scan stitch: $swapped enable flops swapped to scan flops"

# ---------------------------------------------------------------- flops by clock

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {clk hclk}} {
    utl::error FLW 931 "scan stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend flops $source $inst
}

# ---------------------------------------------------------------- synchronizer pairs

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that no chain ends on a first stage and the first stage drives
# nothing outside its synchronizer.
set second_of {}
set followers {}
foreach domain {clk hclk} {
  foreach inst [dict get $flops $domain] {
    set name [$inst getName]
    if {![string match *stage1_q* $name]} continue
    set partner "NULL"
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        set partner [$iterm getInst]
      }
    }
    if {$partner eq "NULL"} {
      utl::error FLW 932 "scan stitch: no second stage for $name"
    }
    dict set second_of $name $partner
    dict set followers [$partner getName] 1
  }
}

# ---------------------------------------------------------------- order by placement

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bands of fixed height, walked in y with the direction in x alternating
proc snake {insts upward band_height} {
  set bands {}
  foreach inst $insts {
    lassign [centre $inst] x y
    dict lappend bands [expr {$y / $band_height}] [list $x $inst]
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set band [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    foreach item $band {
      lappend order [lindex $item 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Each chain takes a stripe of equal flop count. It runs north through the
# stripe's west half and back south through its east half, so that both ends
# lie near the south edge, where the scan ports are.
proc chain_orders {insts count band_height} {
  set sorted {}
  foreach inst $insts {
    lappend sorted [list [lindex [centre $inst] 0] $inst]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set total  [llength $sorted]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $sorted $first $last]
    set half   [expr {[llength $stripe] / 2}]
    set west {}
    set east {}
    foreach item [lrange $stripe 0 [expr {$half - 1}]] {
      lappend west [lindex $item 1]
    }
    foreach item [lrange $stripe $half end] {
      lappend east [lindex $item 1]
    }
    lappend orders [concat [snake $west 1 $band_height] [snake $east 0 $band_height]]
  }
  return $orders
}

proc with_pairs {order second_of followers} {
  set result {}
  foreach inst $order {
    if {[dict exists $followers [$inst getName]]} continue
    lappend result $inst
    if {[dict exists $second_of [$inst getName]]} {
      lappend result [dict get $second_of [$inst getName]]
    }
  }
  return $result
}

# The last flop of a chain drives its scan_out in every mode, so it is one
# with an asynchronous reset, taken from as near the chain's end as can be.
# Scan outputs are then known from reset on.
proc end_on_reset {chain second_of followers} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    set name [$inst getName]
    if {[dict exists $second_of $name] || [dict exists $followers $name]} continue
    if {[$inst findITerm RESET_B] eq "NULL" && [$inst findITerm SET_B] eq "NULL"} continue
    return [concat [lreplace $chain $index $index] [list $inst]]
  }
  utl::error FLW 936 "scan stitch: no flop with a reset on a chain"
}

# ---------------------------------------------------------------- ends at the scan ports

# The scan ports lie together at the south edge, while the stripes span the
# width, so a chain's first and last flops in stripe order can lie 1,300 um
# from its ports. Each clk chain instead begins on the free flop nearest its
# scan_in pin and ends on the free flop with a reset nearest its scan_out pin,
# and the chain jumps once from each of them to its stripe. Synchronizer
# stages are never taken. The hclk chain keeps its order: no hclk flop lies
# near the south edge.
proc pin_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    utl::error FLW 937 "scan stitch: port $name has no pin"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_free {insts taken px py need_reset second_of followers} {
  set best "NULL"
  set best_distance 0
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $taken $name]} continue
    if {[dict exists $second_of $name] || [dict exists $followers $name]} continue
    if {$need_reset && [$inst findITerm RESET_B] eq "NULL" && [$inst findITerm SET_B] eq "NULL"} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 938 "scan stitch: no free flop for a chain end"
  }
  return $best
}

set clk_flops [dict get $flops clk]
set taken {}
set heads {}
set tails {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lassign [pin_centre $block "scan_in\[$chain\]"] px py
  set head [nearest_free $clk_flops $taken $px $py 0 $second_of $followers]
  dict set taken [$head getName] 1
  lappend heads $head
  lassign [pin_centre $block "scan_out\[$chain\]"] px py
  set tail [nearest_free $clk_flops $taken $px $py 1 $second_of $followers]
  dict set taken [$tail getName] 1
  lappend tails $tail
}
set stripe_flops {}
foreach inst $clk_flops {
  if {![dict exists $taken [$inst getName]]} {
    lappend stripe_flops $inst
  }
}

set chains {}
set chain 0
foreach order [chain_orders $stripe_flops $clk_chains $band_height] {
  lappend chains [concat [list [lindex $heads $chain]] [with_pairs $order $second_of $followers] \
    [list [lindex $tails $chain]]]
  incr chain
}
foreach order [chain_orders [dict get $flops hclk] 1 $band_height] {
  lappend chains [end_on_reset [with_pairs $order $second_of $followers] $second_of $followers]
}

# ---------------------------------------------------------------- connections

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan_out low. The port moves to the last flop's output,
# and the tie cells and nets left without a load go.
proc detach_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach driver $drivers {
    set inst [$driver getInst]
    $driver disconnect
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

set index 0
set total 0
foreach chain $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [output_net $block $inst]
  }
  detach_output $block "scan_out\[$index\]"
  [$block findBTerm "scan_out\[$index\]"] connect $previous

  set last [lindex $chain end]
  if {[string match *stage1_q* [$last getName]]} {
    utl::error FLW 934 "scan stitch: chain $index ends on [$last getName]"
  }
  lassign [centre [lindex $chain 0]] x0 y0
  lassign [centre $last] x1 y1
  utl::report [format "scan stitch: chain %d, %d flops, first at (%.0f, %.0f), last at (%.0f, %.0f)" \
    $index [llength $chain] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  incr total [llength $chain]
  incr index
}

# Hold nets of flops whose output had no other load now feed the next flop
set unused 0
foreach net [$block getNets] {
  if {![string match *_scan_hold [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr unused
  }
}
utl::report "scan stitch: $total flops on [llength $chains] chains, $unused hold nets without a load"

# ---------------------------------------------------------------- port buffers

# The scan ports join the chains after the flow's port buffering, so each
# gets its own buffer beside its pin, as every other port has.
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
  set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_$buffered"]
  set inner [odb::dbNet_create $block "scan_port_net_$buffered"]
  if {[string match scan_in* $name]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::report "scan stitch: $buffered scan port buffers"

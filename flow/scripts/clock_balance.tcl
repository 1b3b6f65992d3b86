# ============================================================================
# clock_balance.tcl : delay cells ahead of early clock gates and leaves
# ============================================================================

# The trunk levels carry different loads in large and small root domains, so
# the last stage before the registers is reached at different times.
# Arrivals are the late ones at the slow corner, without derates.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- settings

set balance_scene     slow
set balance_tolerance 0.12
set balance_rounds    4
set delay_masters     {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
                       sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2
                       sky130_fd_sc_hd__clkbuf_1}

# First guesses of each delay cell's delay in ns, refined from each round
set delay_estimate {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.90
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.40
  sky130_fd_sc_hd__clkbuf_2        0.20
  sky130_fd_sc_hd__clkbuf_1        0.15
}

# ---------------------------------------------------------------- arrivals

# Latest rise arrival in ns of a clock at a pin in one scene
proc late_arrival {pin_name clock scene} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_scene path_clock]} continue
    if {$path_scene ne $scene || $path_clock ne $clock} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc pin_name {inst pin} {
  return "[$inst getName]/$pin"
}

# Clock input and output pins of the cells that make up the tree
proc clock_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
    return {CLK GCLK}
  }
  set name [$inst getName]
  if {[string match clock_trunk_* $name] || [string match clock_leaf_* $name]} {
    return {A X}
  }
  return {}
}

# Children of a tree cell, and the latest arrival at the output of the last
# stage below each, found depth first. A last stage drives registers or
# macros only.
proc walk {net clock} {
  global latest_below children
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pins [clock_pins $inst]
    if {![llength $pins]} continue
    lassign $pins input output
    set name [$inst getName]
    dict lappend children [$net getName] $inst
    set below [walk [[$inst findITerm $output] getNet] $clock]
    if {$below eq ""} {
      set below [late_arrival [pin_name $inst $output] $clock $::balance_scene]
    }
    dict set latest_below $name $below
    if {$below ne "" && ($latest eq "" || $below > $latest)} {
      set latest $below
    }
  }
  return $latest
}

# ---------------------------------------------------------------- rounds

# Each cell whose subtree ends earlier than its siblings' latest gets delay
# cells on its input. Delay thus goes in as high in the tree as it can, and
# one round's errors are mended by the next.
unset_timing_derate
set inserted 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Delay estimates from the cells already added
  foreach inst [$block getInsts] {
    if {![string match clock_trunk_delay_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    foreach clock {clk hclk} {
      set in  [late_arrival [pin_name $inst A] $clock $balance_scene]
      set out [late_arrival [pin_name $inst X] $clock $balance_scene]
      if {$in ne "" && $out ne ""} {
        dict lappend measured $master [expr {$out - $in}]
      }
    }
  }
  if {[info exists measured]} {
    dict for {master values} $measured {
      dict set delay_estimate $master [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
    unset measured
  }

  set latest_below {}
  set children {}
  set roots {}
  foreach clock {clk hclk} {
    set net [[$block findBTerm $clock] getNet]
    dict set roots $clock [walk $net $clock]
  }

  set early 0
  set added 0
  dict for {parent insts} $children {
    set latest ""
    foreach inst $insts {
      set below [dict get $latest_below [$inst getName]]
      if {$below ne "" && ($latest eq "" || $below > $latest)} {
        set latest $below
      }
    }
    foreach inst $insts {
      set below [dict get $latest_below [$inst getName]]
      if {$below eq ""} continue
      set deficit [expr {$latest - $below}]
      if {$deficit <= $balance_tolerance} continue
      incr early

      # Largest cells first, none that overshoots by more than the tolerance
      set input [lindex [clock_pins $inst] 0]
      while {$deficit > $balance_tolerance} {
        set chosen ""
        foreach master $delay_masters {
          if {[dict get $delay_estimate $master] <= $deficit + $balance_tolerance / 2.0} {
            set chosen $master
            break
          }
        }
        if {$chosen eq ""} break
        set iterm [$inst findITerm $input]
        set net   [$iterm getNet]
        set box   [$inst getBBox]
        set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] "clock_trunk_delay_$inserted"]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block "clock_trunk_delay_${inserted}_clock"]
        $delayed setSigType CLOCK
        $iterm disconnect
        $iterm connect $delayed
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $delayed
        set deficit [expr {$deficit - [dict get $delay_estimate $chosen]}]
        incr inserted
        incr added
      }
    }
  }
  utl::report [format "clock balance: round %d, latest clk %.3f ns, hclk %.3f ns, %d cells early, %d delay cells added" \
    $round [dict get $roots clk] [dict get $roots hclk] $early $added]
  if {!$added} break
}
utl::report "clock balance: $inserted delay cells"

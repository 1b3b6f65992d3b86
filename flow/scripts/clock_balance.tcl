# ============================================================================
# clock_balance.tcl : delay cells ahead of early clock gates and leaves
# ============================================================================

# The trunk levels carry different loads in large and small root domains, so
# the last stage before the registers is reached at different times.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- settings

# Late arrivals at the slow corner, without derates
set balance_scene     slow
set balance_tolerance 0.12
set balance_rounds    6

# Every delay cell is a clkbuf_8, in series where more delay is due. Global
# routing holds the short trunk nets to met4 and met5 and can lead them
# round a loop (an 11 um net took 47 fF), and a weak delay cell then adds
# far more than the rounds measure on placement estimates. A clkbuf_2 gave
# 0.59 ns there against 0.35 ns. The clkbuf_8 gives about 0.27 ns at a
# light load and 0.36 ns at 50 fF, at the slow corner.
set delay_masters     {sky130_fd_sc_hd__clkbuf_8}

# First guess of the delay cell's delay in ns at the slow corner, refined
# from each round. Delay once added is never taken out, so a guess that is
# too small only costs a round, and one that is too large adds skew and
# insertion delay.
set delay_estimate {
  sky130_fd_sc_hd__clkbuf_8 0.28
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

# ---------------------------------------------------------------- insertion

# Delay cells on the input of one tree cell, the largest first, adding up to
# at most the given slack plus the allowed overshoot. Returns the estimated
# delay added.
proc add_delay {inst slack} {
  global delay_estimate delay_masters block inserted balance_overshoot
  set by_delay {}
  foreach master $delay_masters {
    lappend by_delay [list $master [dict get $delay_estimate $master]]
  }
  set by_delay [lsort -real -decreasing -index 1 $by_delay]
  set input [lindex [clock_pins $inst] 0]
  set total 0.0
  while 1 {
    set chosen ""
    foreach pair $by_delay {
      if {[lindex $pair 1] <= $slack - $total + $balance_overshoot} {
        lassign $pair chosen delay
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
    set total [expr {$total + $delay}]
    incr inserted
  }
  return $total
}

# From the top down, each tree cell gets as much delay as the latest
# register below it can take without passing the clock's latest arrival, less
# what its ancestors took in this round. Early registers thus end within one
# delay cell of the target, and no error adds up over the levels.
proc balance_below {net target added} {
  global children latest_below balance_tolerance
  set count 0
  if {![dict exists $children [$net getName]]} {
    return 0
  }
  foreach inst [dict get $children [$net getName]] {
    set below [dict get $latest_below [$inst getName]]
    if {$below eq ""} continue
    set slack [expr {$target - $below - $added}]
    set delay 0.0
    if {$slack > $balance_tolerance} {
      set before $::inserted
      set delay [add_delay $inst $slack]
      incr count [expr {$::inserted - $before}]
    }
    set output [[$inst findITerm [lindex [clock_pins $inst] 1]] getNet]
    incr count [balance_below $output $target [expr {$added + $delay}]]
  }
  return $count
}

# ---------------------------------------------------------------- rounds

# Arrivals are measured again after each round. Each delay cell is taken at
# the largest delay measured for its kind, since an overshoot is never taken
# back. On the second tree, mean estimates put an SRAM clock pin 0.375 ns
# past the target.
set balance_overshoot 0.0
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
      dict set delay_estimate $master [tcl::mathfunc::max {*}$values]
    }
    unset measured
  }

  set latest_below {}
  set children {}
  set roots {}
  set added 0
  foreach clock {clk hclk} {
    set net [[$block findBTerm $clock] getNet]
    dict set roots $clock [walk $net $clock]
    incr added [balance_below $net [dict get $roots $clock] 0.0]
  }
  utl::report [format "clock balance: round %d, latest clk %.3f ns, hclk %.3f ns, %d delay cells added" \
    $round [dict get $roots clk] [dict get $roots hclk] $added]
  if {!$added} break
}
utl::report "clock balance: $inserted delay cells"

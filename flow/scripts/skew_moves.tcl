# ============================================================================
# skew_moves.tcl : output-port registers clocked ahead of their leaf buffer
# ============================================================================

# A register that launches an output port's path within skew_margin of
# missing setup, and whose clock pin hangs on a leaf clock buffer, takes its
# clock from that buffer's input net instead, so that its clock comes the
# buffer's delay earlier. Each move is tried on the timer with the wires as
# they are, and kept only where the port's slack rises and the hold slack
# of every path from the register and the setup slack of every path into it
# stay at skew_margin or more, at both corners loaded.
#
# The fix stage sources this after its second pass, in the session of its
# detailed router, since a new session of the router stops on the drawn
# wires of a routed database of this flow (DRT-1010, non-orthogonal wires,
# on 134 nets of the fix stage's result in a separate stage's trial, signoff_17).
#
# In signoff_16 the chain ends of scan_out[1] and scan_out[0]
# (lane_view[1125] and [753] of lane 1's configuration port, 724 and 732 um
# from their port buffers) missed their port budgets by 0.055 and 0.028 ns
# at ss: their leaf buffers clock them 0.32 ns after their clock gates, and
# 0.38 ns after the mean clock arrival that sets the budget.

set ::skew_margin 0.10

proc skew_worst {pins kind} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -through $pin -path_delay $kind -group_path_count 1] {
      set slack [get_property $path slack]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Returns a list of {clock pin, leaf net, feed net} for each move, with the
# netlist as it was.
proc skew_choose {} {
  set margin $::skew_margin
  # The ports are named first, since a try below changes the netlist, which
  # the timer's paths do not outlive.
  set ports {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -slack_max $margin \
                  -group_path_count 50 -endpoint_path_count 1] {
    lappend ports [get_full_name [get_property $path endpoint]]
  }
  set moves {}
  foreach port $ports {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    if {[string first / [get_full_name $start]] < 0} {
      utl::report [format "skew: %s at %.3f ns starts at a port" $port $slack]
      continue
    }
    set cell [get_cells -of_objects $start]
    set cell_name [get_full_name $cell]
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      utl::report [format "skew: %s at %.3f ns: %s has no clock pin" $port $slack $cell_name]
      continue
    }
    set leaf_net [$clock_pin getNet]
    set leaf [skew_driver $leaf_net]
    if {$leaf eq "NULL" || ![string match *clkbuf* [[[$leaf getInst] getMaster] getName]]} {
      utl::report [format "skew: %s at %.3f ns: the clock of %s comes from no leaf buffer" \
        $port $slack $cell_name]
      continue
    }
    set leaf_inst [$leaf getInst]
    set feed_net [[$leaf_inst findITerm A] getNet]
    set out_pins [get_pins -of_objects $cell -filter "direction == output"]
    set in_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $pin] ne "$cell_name/CLK"} {
        lappend in_pins $pin
      }
    }
    $clock_pin disconnect
    $clock_pin connect $feed_net
    set after [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0] slack]
    set hold_from [skew_worst $out_pins min]
    set setup_into [skew_worst $in_pins max]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    set note [format "%s at %.3f ns: %s ahead of %s gives %.3f ns, hold from it %.3f ns, setup into it %.3f ns" \
      $port $slack $cell_name [$leaf_inst getName] $after $hold_from $setup_into]
    if {$after <= $slack || $hold_from < $margin || $setup_into < $margin} {
      utl::report "skew: kept, $note"
      continue
    }
    utl::report "skew: moved, $note"
    lappend moves $clock_pin $leaf_net $feed_net
  }
  return $moves
}

# Makes the moves inside an incremental global route, which then routes
# both nets of each move again; their wires are destroyed. Returns the
# number of moves.
proc skew_apply {moves} {
  routing_layers_global
  global_route -start_incremental
  foreach {clock_pin leaf_net feed_net} $moves {
    $clock_pin disconnect
    $clock_pin connect $feed_net
    foreach net [list $leaf_net $feed_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set count [expr {[llength $moves] / 3}]
  utl::report "skew: $count clock pins moved"
  return $count
}

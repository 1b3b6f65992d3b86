# ============================================================================
# check_views.tcl : figures of the routed design for check_views.py
# ============================================================================

# NSD_PART picks what is read and written to NSD_OUT, one fact a line:
#   layout  die, ports and met4 shapes of the final database, once the
#           timing models have been read
#   timing  port arcs by flat analysis of a netlist and its SPEF, one corner
#   sdc     a hand-off SDC read onto the netlist

proc env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_views: $name is not set"
  }
  return $::env($name)
}

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

set out [open [env NSD_OUT] w]

# ================================================================ layout

proc via_boxes {via layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc write_met4_box {x0 y0 x1 y1 {x 0} {y 0}} {
  puts $::out "met4 [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]"
}

proc layout_facts {} {
  foreach model [env NSD_MODELS] {
    read_liberty $model
  }
  read_db [env NSD_DB]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts $::out "dbu [$block getDbUnitsPerMicron]"
  puts $::out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

  # ---------------------------------------------------------------- ports

  foreach bterm [$block getBTerms] {
    puts $::out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $::out "shape [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }

  # ---------------------------------------------------------------- met4

  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
          set shape [$item cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            foreach box [via_boxes $via met4] {
              write_met4_box {*}$box {*}[$shape getViaXY]
            }
          } elseif {[[$shape getTechLayer] getName] eq "met4"} {
            write_met4_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          foreach metal [via_boxes $via met4] {
            write_met4_box {*}$metal {*}[$box getViaXY]
          }
        } elseif {[[$box getTechLayer] getName] eq "met4"} {
          write_met4_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $::out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# ================================================================ netlist

proc read_netlist {} {
  foreach lef [env NSD_LEFS] {
    read_lef $lef
  }
  foreach lib [env NSD_LIBS] {
    read_liberty $lib
  }
  read_verilog [env NSD_NETLIST]
  link_design [env NSD_TOP]
}

# ================================================================ timing

# Each request is 'input PORT CLOCK', 'output PORT CLOCK' or 'quiet PORT'.
proc requests {} {
  set channel [open [env NSD_REQUESTS]]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# The net inside a port, which may bear another name behind an assign
proc port_net {port} {
  set pin [sta::get_port_pin_error pin [get_ports $port]]
  set net [[$pin term] net]
  if {$net in {NULL {}}} {
    return {}
  }
  return $net
}

# Unannotated drivers that reach a load: a net left without parasitics
proc annotation_facts {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read report_parasitic_annotation"
  }
  set loaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set net [get_nets -quiet -of_objects $pins]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [port_net $name]
    } else {
      error "unannotated driver $name not found"
    }
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  puts $::out "annotation $bare $partial $loaded"
}

# The model takes the largest margin over every check that a port reaches:
# arrival less capture clock delay plus the check's own margin for setup,
# and the reverse for hold. The flat figures are taken the same way.
proc input_margins {port clock} {
  set_input_delay 0 -clock $clock [get_ports $port]
  foreach edge {rise fall} {
    foreach {side kind} {max setup min hold} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
        -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
      set worst {}
      foreach end $ends {
        set target [$end target_clk_edge]
        if {$target in {NULL {}} || [$end is_output_delay]} continue
        set clock_edge [$target transition]
        set arrival [$end data_arrival_time]
        set delay   [$end target_clk_delay]
        set margin  [$end margin]
        set value [expr {$side eq "max" ? $arrival - $delay + $margin : $delay - $arrival + $margin}]
        if {![dict exists $worst $clock_edge] || $value > [dict get $worst $clock_edge]} {
          dict set worst $clock_edge $value
        }
      }
      dict for {clock_edge value} $worst {
        puts $::out "input $port $clock $clock_edge $edge $kind [ns $value] [llength $ends]"
      }
    }
  }
}

# Clock-to-output from the clock's edge at its port, with no load beyond the
# block's own net, and that net's load for reading the model's table
proc output_delays {port clock} {
  set_output_delay 0 -clock $clock [get_ports $port]
  set net [port_net $port]
  set load [$net capacitance [sta::cmd_scene] max]
  foreach edge {rise fall} {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]
    foreach end $ends {
      puts $::out "output $port $clock $edge max [ns [$end data_arrival_time]] [format %.6f [expr {$load * 1e12}]]"
    }
  }
}

# A port without arcs in the model must reach no check in the flat design
proc quiet_port {port} {
  set direction [get_property [get_ports $port] direction]
  set checks 0
  foreach clock [all_clocks] {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
      set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 10]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 10]
    }
    foreach end $ends {
      if {[$end is_check] || [$end is_output_delay]} {
        incr checks
      }
    }
  }
  puts $::out "quiet $port $checks"
}

proc timing_facts {} {
  read_netlist
  read_spef [env NSD_SPEF]
  annotation_facts

  # As for the model: the mode's SDC, the tree propagated from a clock
  # source without latency, and no derate, port delay or port load.
  read_sdc [env NSD_SDC]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  unset_timing_derate
  foreach port [get_ports -quiet *] {
    set direction [get_property $port direction]
    if {$direction eq "output"} {
      set_load 0 $port
    }
  }
  foreach clock [all_clocks] {
    puts $::out "clock [get_full_name $clock] [get_property $clock period]"
  }

  foreach request [requests] {
    set arguments [lassign $request kind]
    if {$kind ni {input output quiet}} {
      error "unknown request $request"
    }
    set procedure [dict get {input input_margins output output_delays quiet quiet_port} $kind]
    if {[catch {$procedure {*}$arguments} message]} {
      error "request '$request': $message"
    }
  }
}

# ================================================================ sdc

proc sdc_facts {} {
  read_netlist
  read_sdc [env NSD_SDC]
  foreach clock [all_clocks] {
    puts $::out "clock [get_full_name $clock] [get_property $clock period]"
  }
}

# ================================================================ run

switch [env NSD_PART] {
  layout  { layout_facts }
  timing  { timing_facts }
  sdc     { sdc_facts }
  default { error "check_views: unknown part [env NSD_PART]" }
}
puts $out "end"
close $out

# ============================================================================
# report_placed.tcl : slow-corner timing of the placed design
# ============================================================================

# ---------------------------------------------------------------- design

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
foreach {corner lib} [list slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95] {
  read_liberty -corner $corner $kit/$lib.lib
  foreach sram [glob $::env(NSD_VIEWS)/*.lib] {
    read_liberty -corner $corner $sram
  }
}
read_db $::env(NSD_DB)
read_sdc $::env(NSD_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(NSD_OUT)
set block [ord::get_db_block]

# ---------------------------------------------------------------- paths

# Instance path above a pin's cell, generate blocks kept
proc module_of {pin} {
  set parts [split [string map {\\ {}} [sta::get_full_name $pin]] /]
  if {[llength $parts] <= 2} { return top }
  join [lrange $parts 0 end-2] /
}

# Cells on the data path after the launching register or input port
proc logic_depth {pins} {
  set depth 0
  foreach pin [lrange $pins 1 end] {
    if {![sta::Pin_is_top_level_port $pin] && [sta::Pin_is_driver $pin]} {
      incr depth
    }
  }
  if {![sta::Pin_is_top_level_port [lindex $pins 0]]} {
    incr depth -1
  }
  return $depth
}

# Path ends stay valid only until the next search, so everything is taken
# from them in one pass.
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
set worst {}
set total {}
set top {}
foreach end $ends {
  set clock [$end target_clk]
  set name [expr {$clock eq "NULL" ? "none" : [sta::get_name $clock]}]
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
  if {$slack < 0} {
    dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0.0) + $slack}]
  }
  if {$name eq "clk" && [llength $top] < 10} {
    set pins [lreverse [[$end path] pins]]
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
      set pin  [lindex $pins $i]
      set next [lindex $pins $i+1]
      if {![sta::Pin_is_top_level_port $pin] && ![sta::Pin_is_top_level_port $next] &&
          [sta::Pin_instance $pin] eq [sta::Pin_instance $next] &&
          [sta::Pin_port_name $next] in {Q Q_N}} {
        set pins [lrange $pins $i end]
        break
      }
    }
    lappend top [list $slack [logic_depth $pins] [module_of [$end pin]] \
      [sta::get_full_name [lindex $pins 0]] [sta::get_full_name [$end pin]]]
  }
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ---------------------------------------------------------------- summary

set summary [open $::env(NSD_OUT)/summary.txt w]
foreach name [lsort [dict keys $worst]] {
  set tns [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
  set line [format "clock %-5s WNS %8.3f ns  TNS %10.3f ns  (ss_100C_1v60)" $name [dict get $worst $name] $tns]
  puts $line
  puts $summary $line
}

set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set line [format "cells %d  cell area %.0f um2  worst hold %.3f ns (both corners, ideal clocks)" $cells $area $hold]
puts $line
puts $summary $line
close $summary

set table [open $::env(NSD_OUT)/top10.txt w]
puts $table [format "%-4s %-9s %-6s %-40s %-60s %s" rank slack depth module startpoint endpoint]
set rank 0
foreach path $top {
  incr rank
  lassign $path slack depth module start finish
  puts $table [format "%-4d %-9.3f %-6d %-40s %-60s %s" $rank $slack $depth $module $start $finish]
}
close $table

# ---------------------------------------------------------------- worst paths

report_checks -path_delay max -corner slow -path_group clk -group_path_count 20 \
  -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 3 > $::env(NSD_OUT)/paths.rpt

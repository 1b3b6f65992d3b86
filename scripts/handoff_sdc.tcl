# ============================================================================
# handoff_sdc.tcl : block SDC of one mode for chip integration
# ============================================================================

# Usage: tclsh handoff_sdc.tcl MODE_SDC OUTPUT
lassign $argv source_sdc output_sdc
set channel [open $source_sdc]
set lines [split [read $channel] \n]
close $channel

# ---------------------------------------------------------------- rewrite

# The chip drives and loads the ports with its own cells, so the block's
# stand-ins go. Port budgets count from the clock at the block's clock port,
# because the register that sign-off measures against exists only in the
# netlist and differs from corner to corner.
set kept {}
set dropped {set_driving_cell 0 set_load 0 source 0 at_mean_arrival 0}
foreach line $lines {
  set word [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$word in {set_driving_cell set_load}} {
    dict incr dropped $word
    continue
  }
  if {$word eq "source" && [string match */sdc.tcl* $line]} {
    dict incr dropped source
    continue
  }
  if {[regsub {\[at_mean_arrival (\w+)\]} $line {[list -clock \1]} line]} {
    dict incr dropped at_mean_arrival
  }
  lappend kept $line
}
dict for {word count} $dropped {
  if {!$count} {
    puts stderr "handoff_sdc: no $word in $source_sdc"
    exit 1
  }
}

# ---------------------------------------------------------------- banner

set name [file tail $output_sdc]
set rule [string repeat = 76]
set rules [lsearch -all -regexp [lrange $kept 0 3] {^# =+$}]
set body [lrange $kept [expr {[llength $rules] == 2 ? [lindex $rules 1] + 2 : 0}] end]
set channel [open $output_sdc w]
puts $channel "# $rule"
puts $channel "# $name : [file rootname $name] mode, as the chip applies it to guarana_nsd"
puts $channel "# $rule"
puts $channel ""
puts -nonewline $channel [join $body \n]
close $channel

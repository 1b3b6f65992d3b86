# ============================================================================
# check_setup.tcl : constraints, macros and supplies at global placement
# ============================================================================

set failures 0
set fault [expr {[info exists ::env(NSD_FAULT)] ? $::env(NSD_FAULT) : ""}]
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

# ---------------------------------------------------------------- libraries

set kit   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams [glob $::env(NSD_VIEWS)/*.lib]
define_corners slow fast
foreach {corner lib} [list slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95] {
  read_liberty -corner $corner $kit/$lib.lib
  foreach sram $srams {
    read_liberty -corner $corner $sram
  }
}
read_db $::env(NSD_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- planted faults

# Copy of an SDC in the output folder with every line matching pattern
# replaced by substitute
proc planted_sdc {sdc pattern substitute} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set copy [file join $::env(NSD_OUT) planted_[file tail $sdc]]
  set stream [open $copy w]
  puts $stream [regsub -all -line $pattern $text $substitute]
  close $stream
  return $copy
}

# NSD_FAULT plants one fault (unconstrained, nomatch, macro or supply), and
# the run must then fail on it.
set sdc_files $::env(NSD_SDC_FILES)
switch $fault {
  "" {}
  unconstrained {
    set sdc_files [lmap sdc $sdc_files {planted_sdc $sdc {^set_output_delay .*\$dump_outputs$} {}}]
  }
  nomatch {
    set sdc_files [lmap sdc $sdc_files {planted_sdc $sdc {^set_load .*$} {&\nset_load 0.010 [get_ports no_such_port]}}]
  }
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[[$inst getBBox] xMin] + 3}] [[$inst getBBox] yMin]
        break
      }
    }
  }
  supply {
    foreach inst [$block getInsts] {
      if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm VPWR] disconnect
        break
      }
    }
  }
  default {
    puts "unknown fault $fault"
    exit 2
  }
}

# ---------------------------------------------------------------- constraints

# Every SDC command must match what it names, in every mode.
foreach sdc $sdc_files {
  set log [file join $::env(NSD_OUT) [file rootname [file tail $sdc]].sdc.log]
  utl::redirectFileBegin $log
  set error [catch {read_sdc $sdc} message]
  utl::redirectFileEnd
  if {$error} {
    fail "$sdc: $message"
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {WARNING STA-[0-9]+|ERROR} $line]} {
      fail "$sdc: $line"
    }
  }

  # Every endpoint constrained, every register clocked, no loop
  set log [file join $::env(NSD_OUT) [file rootname [file tail $sdc]].setup.log]
  utl::redirectFileBegin $log
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops \
    -generated_clocks -multiple_clock
  utl::redirectFileEnd
  set stream [open $log]
  set text [string trim [read $stream]]
  close $stream

  # rst_n has a bounded delay in place of an input delay, because it is
  # asynchronous (Guarana-NSD design specification, section 2.2).
  set text [regsub -all -line {^Warning: There is 1 input port missing set_input_delay.\n\s+rst_n$} $text {}]
  set text [string trim $text]
  if {$text ne ""} {
    foreach line [lrange [split $text "\n"] 0 20] {
      fail "$sdc: $line"
    }
  }
  puts "checked $sdc"
}

# ---------------------------------------------------------------- macros

set grid 5
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros placed, eight expected"
}

# ---------------------------------------------------------------- supplies

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

# ---------------------------------------------------------------- verdict

if {$failures} {
  puts "check_setup: $failures failures"
  exit 1
}
puts "check_setup: pass"

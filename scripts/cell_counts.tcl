# ============================================================================
# cell_counts.tcl : synthesized and placed cell counts by kind
# ============================================================================

# Counts instances of the synthesized and the final database. Taps and fill
# are given apart from the placed count, and so are the cells that the flow
# adds: antenna diodes, clock tree cells, port and repair buffers.

proc count_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts {}
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[string match *tapvpwrvgnd* $master]} {
      set kind tap
    } elseif {[regexp {__(fill|decap)_} $master]} {
      set kind fill
    } elseif {[string match *__diode_* $master]} {
      set kind diode
    } elseif {[regexp {^clock_(trunk|leaf)_} $name] || [string match *_clone_* $name]} {
      set kind tree
    } elseif {[regexp {^(input|output|scan_port_buffer_)\d+} $name]} {
      set kind port
    } elseif {[regexp {(^|/)(place|rebuffer|split|wire|hold|max_length|fanout|gate_clone)\d+$} $name]} {
      set kind repair
    } else {
      set kind logic
    }
    dict incr counts $kind
  }
  odb::dbDatabase_destroy $db
  return $counts
}

proc value {counts kind} {
  expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}
}

# ---------------------------------------------------------------- counts

set synth [count_block $::env(NSD_SYNTH_DB)]
set final [count_block $::env(NSD_DB)]

set synthesized 0
dict for {kind count} $synth {
  if {$kind ne "macro"} { incr synthesized $count }
}
set placed 0
foreach kind {logic tree port repair diode} {
  incr placed [value $final $kind]
}

puts [format "cells: synthesized %d standard cells and %d macros" $synthesized [value $synth macro]]
puts [format "cells: placed %d without taps and fill: logic %d, clock tree %d, port buffers %d, repair buffers %d, diodes %d" \
  $placed [value $final logic] [value $final tree] [value $final port] [value $final repair] [value $final diode]]
puts [format "cells: taps %d, fill and decap %d, macros %d" \
  [value $final tap] [value $final fill] [value $final macro]]

# ============================================================================
# handoff_timing.tcl : Liberty timing model of one corner
# ============================================================================

# Usage: NSD_DB NSD_LIBS NSD_SPEF NSD_SDC NSD_CORNER NSD_OUT, then
# openroad -threads 4 -exit handoff_timing.tcl. One corner a session, since
# with several loaded the fast model takes the slow clock-to-output.

foreach name {NSD_DB NSD_LIBS NSD_SPEF NSD_SDC NSD_CORNER NSD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_timing: $name is not set"
  }
}

# ---------------------------------------------------------------- design

foreach lib $::env(NSD_LIBS) {
  read_liberty $lib
}
read_db $::env(NSD_DB)
read_spef $::env(NSD_SPEF)

# ---------------------------------------------------------------- constraints

read_sdc $::env(NSD_SDC)
set_propagated_clock [all_clocks]
# The model carries the tree's insertion delay in its arcs, so the clock
# ports get no source latency of their own.
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------- model

# write_timing_model sets the SDC's derates aside while it works, so the arcs
# carry no on-chip variation and the chip applies its own to them.
set block  [ord::get_db_block]
set design [$block getName]
write_timing_model -library_name ${design}_$::env(NSD_CORNER) -cell_name $design $::env(NSD_OUT)

# ---------------------------------------------------------------- supplies and area

# The model writes the supply ports as plain inputs and gives the cell area
# without its semicolon. Supplies become pg_pins on the corner's voltage, and
# the area becomes the die's, which is what the block takes at the chip.
set channel [open $::env(NSD_OUT)]
set text [read $channel]
close $channel

if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "handoff_timing: no nom_voltage in the model"
}
set supplies [list VDD primary_power VSS primary_ground]
set map ""
foreach {name type} $supplies {
  append map "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
  set plain "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set supply "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}\n"
  if {[string first $plain $text] < 0} {
    error "handoff_timing: no plain pin $name in the model"
  }
  set text [string map [list $plain $supply] $text]
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {![regsub {\n(\s*)area : [0-9.]+ *;?\n} $text "\n\\1area : $area;\n" text]} {
  error "handoff_timing: no area in the model"
}
if {![regsub {\n(\s*nom_voltage\s*:[^\n]*\n)} $text "\n\\1$map" text]} {
  error "handoff_timing: no nom_voltage in the model"
}

set channel [open $::env(NSD_OUT) w]
puts -nonewline $channel $text
close $channel
puts "handoff_timing: wrote $::env(NSD_OUT), area $area um2, supplies at $voltage V"

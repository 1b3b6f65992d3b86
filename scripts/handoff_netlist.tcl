# ============================================================================
# handoff_netlist.tcl : final netlist with and without supply pins
# ============================================================================

# Usage: NSD_DB=6_final.odb NSD_OUT=DIR openroad -exit handoff_netlist.tcl

foreach name {NSD_DB NSD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_netlist: $name is not set"
  }
}

read_db $::env(NSD_DB)
set block [ord::get_db_block]
if {[[ord::get_db] hasHierarchy]} {
  error "handoff_netlist: the database holds a hierarchy, and the netlist is written flat"
}

# ---------------------------------------------------------------- names

# Names with an escaped slash are written plain, as sign-off does before it
# extracts, so that the netlist and the SPEF name every net alike.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}

# ---------------------------------------------------------------- cells

# Cells without a signal pin (fill, taps, decaps) have no place in a
# netlist. Antenna diodes stay, since the layout and the SPEF hold them.
set physical {}
set kept 0
set left 0
foreach inst [$block getInsts] {
  dict incr used [$inst getMaster]
}
dict for {master count} $used {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {$signals} {
    incr kept $count
  } else {
    lappend physical [$master getName]
    incr left $count
  }
}

# ---------------------------------------------------------------- write

file mkdir $::env(NSD_OUT)
set design [$block getName]
write_verilog -remove_cells $physical $::env(NSD_OUT)/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NSD_OUT)/$design.pg.v
puts "handoff_netlist: $kept cells written, $left physical cells of [llength $physical] masters left out, $renamed names unescaped"

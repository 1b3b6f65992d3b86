# ============================================================================
# idle_power.tcl : typical-corner power over one activity window
# ============================================================================

# ---------------------------------------------------------------- design

foreach liberty $env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_verilog $env(POWER_NETLIST)
link_design guarana_nsd
read_sdc $env(POWER_SDC)

# ---------------------------------------------------------------- parasitics

# The routed netlist has its clock tree, so clock pins get their real slews
# instead of the ideal clocks of the functional SDC.
if {$env(POWER_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $env(POWER_SPEF)
}

# ---------------------------------------------------------------- activity

if {abs([sta::time_ui_sta 1.0] - 1e-9) > 1e-15} {
  error "time unit is not 1 ns, toggle densities would be scaled wrongly"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set pin_count 0
set port_count 0

proc pin_activity {name density duty} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "activity for pin $name, which is not in the netlist"
  }
  set_power_activity -pins $pin -density $density -duty $duty
  incr ::pin_count
}

# Clock ports keep the SDC clock's activity, since OpenSTA takes none for them.
proc port_activity {name density duty} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "activity for port $name, which is not in the netlist"
  }
  if {[lsearch -exact $::clock_ports $name] >= 0} {
    return
  }
  set_power_activity -input_ports $port -density $density -duty $duty
  incr ::port_count
}

source $env(POWER_ACTIVITY)
puts "ACTIVITY SET $pin_count pins $port_count ports"

puts "ACTIVITY ANNOTATION"
report_activity_annotation

# ---------------------------------------------------------------- power

puts "POWER REPORT"
report_power -digits 6
puts "POWER SCRIPT DONE"

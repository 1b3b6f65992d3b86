# ============================================================================
# idle_power.tcl : typical-corner power over one SAIF window
# ============================================================================

# ---------------------------------------------------------------- design

foreach liberty $env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_verilog $env(POWER_NETLIST)
link_design guarana_nsd
read_sdc $env(POWER_SDC)

# ---------------------------------------------------------------- activity

read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)
report_activity_annotation

# ---------------------------------------------------------------- power

report_power -digits 6

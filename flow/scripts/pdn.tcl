# ============================================================================
# pdn.tcl : power grid fed from the block boundary
# ============================================================================

# ---------------------------------------------------------------- supplies

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- geometry

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set height  [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set width   1.6

# Strap offsets are to strap centres. Met4 straps sit midway between
# reserved tracks (x = 0.46 + 4.6 i), every sixth period, with VSS three
# periods after VDD.
set met4_pitch  27.6
set met4_offset [expr {fmod(0.46 + 2.3 - $core_x0, 4.6)}]
if {$met4_offset < 0} { set met4_offset [expr {$met4_offset + 4.6}] }
set met4_offset [expr {$met4_offset + 2 * 4.6}]

# Turned by 90 degrees, each SRAM has its met4 supply bars along its two
# ends, VSS centred 2.23 um and VDD 5.63 um in. The outer ends of each row
# share one height beside the routing band, and one met5 strap lies on each
# of their bar lines across the core. The regular met5 straps fill the height
# between them.
set south_end $height
set north_end 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set south_end [expr {min($south_end, double([$box yMin] - [$core yMin]) / $dbu)}]
  set north_end [expr {max($north_end, double([$box yMax] - [$core yMin]) / $dbu)}]
}
set bar_vss 2.23
set bar_vdd 5.63
set met5_pitch  27.2
set met5_low    [expr {$south_end + $bar_vdd + $width + 4.0}]
set met5_high   [expr {$north_end - $bar_vdd - $width - 4.0}]
set met5_pairs  [expr {int(($met5_high - $met5_low) / $met5_pitch)}]
set met5_offset [expr {($met5_low + $met5_high - ($met5_pairs - 0.5) * $met5_pitch) / 2.0}]

# ---------------------------------------------------------------- core grid

define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $width -pitch $met4_pitch \
  -offset $met4_offset -spacing [expr {$met4_pitch / 2.0 - $width}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $width -pitch $met5_pitch \
  -offset $met5_offset -spacing [expr {$met5_pitch / 2.0 - $width}] \
  -number_of_straps $met5_pairs -extend_to_boundary

foreach {first centre} [list GROUND [expr {$south_end + $bar_vss}] POWER [expr {$north_end - $bar_vdd}]] {
  add_pdn_stripe -grid core -layer met5 -width $width -starts_with $first \
    -offset $centre -spacing [expr {$bar_vdd - $bar_vss - $width}] \
    -pitch 20.0 -number_of_straps 1 -extend_to_boundary
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------- SRAM grids

define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

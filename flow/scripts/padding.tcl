# ============================================================================
# padding.tcl : placement padding of pin-dense cells
# ============================================================================

# ---------------------------------------------------------------- pin-dense masters

# One site each side of every core cell with five or more signal pins, found
# in the loaded libraries, for yield on dense scan flops and muxes.
set dense {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![string match CORE* [$master getType]]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals >= 5} {
      lappend dense [$master getName]
    }
  }
}
set_placement_padding -masters $dense -left 1 -right 1

# ---------------------------------------------------------------- tie cells

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

utl::report "padding: [llength $dense] masters with five or more signal pins"

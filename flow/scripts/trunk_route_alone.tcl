# ============================================================================
# trunk_route_alone.tcl : detailed route of the clock trunks alone
# ============================================================================

# Usage: NSD_TRUNK_IN, NSD_TRUNK_OUT and NSD_TRUNK_DRC set, then
# openroad -no_init -threads N -exit trunk_route_alone.tcl

foreach name {NSD_TRUNK_IN NSD_TRUNK_OUT NSD_TRUNK_DRC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trunk_route_alone: $name is not set"
  }
}

source [file join [file dirname [info script]] trunk_route.tcl]
read_db $::env(NSD_TRUNK_IN)
set block [ord::get_db_block]

# ---------------------------------------------------------------- other nets

# Nets without guides and without wires are left alone by the detailed
# router, so the other nets lose their guides here. Made special instead,
# they stopped the router as it wrote its access points (a segmentation
# fault in dbITerm::setAccessPoint).
set trunks [trunk_route_nets $block]
set hidden 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunks [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    error "trunk_route_alone: [$net getName] is routed"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  incr hidden
}
utl::report "trunk route: [dict size $trunks] trunk nets, guides of $hidden other nets removed"

# ---------------------------------------------------------------- route

# Met3 gives each pin's via stack the short jog to a free met4 track.
set_routing_layers -signal met3-met5 -clock met4-met5
detailed_route -or_seed 1 -verbose 1 -droute_end_iter 30 -output_drc $::env(NSD_TRUNK_DRC)

set open {}
dict for {name net} $trunks {
  if {[$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "trunk_route_alone: [llength $open] trunk nets not routed, e.g. [lrange $open 0 4]"
}
set stream [open $::env(NSD_TRUNK_DRC)]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
if {$violations > 0} {
  error "trunk_route_alone: $violations violations left in the trunk route"
}
write_db $::env(NSD_TRUNK_OUT)

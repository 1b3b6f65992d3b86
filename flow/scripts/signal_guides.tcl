# ============================================================================
# signal_guides.tcl : signal guides kept below met5
# ============================================================================

# Trunk nets, as clock_guides.tcl takes them
set trunk {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set trunk [$net getName] 1
  }
}

# ---------------------------------------------------------------- met5 guides

# The global router leaves some signal and leaf clock nets with met5 guides
# despite their range of met1 to met4, and the detailed router, which runs
# up to met5 for the trunks, would follow them. Every such guide outside the
# trunk moves to met3, the next layer below with the same direction.
set met3 [[[ord::get_db] getTech] findLayer met3]
set met4 [[[ord::get_db] getTech] findLayer met4]
set moved_nets 0
set moved_guides 0
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $trunk [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "met5"} {
      lappend guides $guide
    }
  }
  if {![llength $guides]} continue
  foreach guide $guides {
    set box [$guide getBox]
    set rect [odb::Rect moved_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $met3 $met4 $rect $congested
    rename $rect ""
    incr moved_guides
  }
  incr moved_nets
}
utl::report "signal guides: $moved_guides met5 guides of $moved_nets nets outside the trunk moved to met3"
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $trunk [$net getName]]} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "met5"} {
      utl::error FLW 953 "signal guides: [$net getName] keeps a met5 guide"
    }
  }
}

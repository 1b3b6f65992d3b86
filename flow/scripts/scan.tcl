# ============================================================================
# scan.tcl : scan flop swap and clock gate test enables
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode   [[$block findBTerm test_mode] getNet]

# ---------------------------------------------------------------- scan flops

# Every flop becomes its scan twin (dfrtp to sdfrtp and so on). Until the
# chains are stitched by placement, each scan input holds its own output, so
# the flop keeps its value while scan_en is high and its output carries the
# load of a chain.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> flop]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    lappend kept $name
    continue
  }

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${inst_name}_replaced"
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst

  if {![dict exists $nets Q]} {
    set hold [odb::dbNet_create $block "${inst_name}_scan_hold"]
    [$scan findITerm Q] connect $hold
    dict set nets Q $hold
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
if {[llength $kept]} {
  utl::error FLW 911 "scan: no scan twin for [lsort -unique $kept]"
}
utl::report "scan: $swapped flops swapped to scan flops"

# ---------------------------------------------------------------- clock gate test enables

# Synthesis tied the test enable of the enable gates low, because the
# submodules have no test_mode port. They now take test_mode, as the root
# gates do, and tie cells left without loads go.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $test_mode} continue
  $test_enable disconnect
  $test_enable connect $test_mode
  incr gates
}
utl::report "scan: $gates enable gates take test_mode"

set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr ties
  }
}
utl::report "scan: $ties unused tie cells removed"

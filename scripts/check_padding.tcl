# ============================================================================
# check_padding.tcl : free sites beside every padded cell
# ============================================================================

source [file join [file dirname [info script]] layout_rules.tcl]

run_check padding {
  load_design
  set block [ord::get_db_block]

  # ---------------------------------------------------------------- padded masters

  set padding [hook_padding [file join [env NSD_HOOKS] padding.tcl]]
  if {![dict size $padding]} {
    error "padding.tcl pads no master"
  }
  set sides {}
  dict for {master pair} $padding {
    dict incr sides [join $pair /]
  }
  set site [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  dict for {pair count} $sides {
    puts [format "padding: %d masters padded by %s sites (west/east) of %.2f um" $count $pair $site]
  }

  # ---------------------------------------------------------------- sites

  lassign [padding_sites $block $padding] checked rows filled open faults taps
  set placed {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $padding $name] && [$inst isPlaced] && [in_scope $inst]} {
      dict incr placed $name
    }
  }
  set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $placed] 0 9]
  if {![whole_design]} {
    puts "padding: block cells '[scope_pattern]'"
  }
  puts "padding: $checked placed padded cells in $rows rows, most used: $common"
  puts "padding: $filled padding sites hold fill or decap, $open cell sides end their row"
  puts "padding: [llength $faults] padding sites taken by other cells, $taps of them by tap cells"
  foreach fault [lrange $faults 0 19] {
    puts "padding:   $fault"
  }
  if {[llength $faults] > 20} {
    puts "padding:   ... [expr {[llength $faults] - 20}] more"
  }

  # ---------------------------------------------------------------- verdict

  if {!$checked} {
    error "no placed cell of a padded master"
  }
  set failures {}
  if {[llength $faults]} {
    lappend failures "[llength $faults] padding sites taken by other cells, $taps of them by tap cells"
  }
  verdict padding $failures
}

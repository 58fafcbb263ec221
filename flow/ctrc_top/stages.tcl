# Crossing stage columns

source $::env(FLOW_DIR_COMMON)/geometry.tcl

# Stack each stage's registers in a column of the strip at one and two thirds of the die width,
# in bit order from the bottom, two a row, on sites clear of the taps. They are fixed, so that the
# bus runs straight and the placer cannot pull a stage towards the slices. A fence would do the
# same, but global placement diverges on a fence inside a core that is mostly blocked.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set slice [lindex [instances_of ctrc_slice] 0]
set strip_bottom [ord::microns_to_dbu [expr {$::env(CTRC_MARGIN) + [macro_height $slice] + 1.08}]]
set strip_top [ord::microns_to_dbu [expr {$::env(CTRC_MARGIN) + [macro_height $slice] + [grid_up $::env(CTRC_STRIP_HEIGHT) 2.16] - 1.08}]]

# Find the strip's rows, bottom first
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

# Note the spans of the cells already placed, taps and endcaps, by row height
set spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  dict lappend spans [$cell yMin] [list [$cell xMin] [$cell xMax]]
}

set stage_index 0
foreach stage $::env(CTRC_XBUS_STAGES) {
  incr stage_index
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $stage.* $name]} continue
    set bit -1
    regexp {\[([0-9]+)\]} $name -> bit
    lappend members [list $bit $inst]
  }
  if {![llength $members]} {
    error "stages: no registers of crossing stage $stage"
  }
  set members [lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}]

  # Fill a window of two registers a row, moving past taps and endcaps
  set per_row [expr {int(ceil([llength $members] / double([llength $rows])))}]
  set per_row [expr {max($per_row, 2)}]
  set site [ord::microns_to_dbu 0.054]
  set window [expr {$per_row * [[[lindex $members 0] getMaster] getWidth] + 8 * $site}]
  set centre [ord::microns_to_dbu [expr {$die_width * $stage_index / 3.0}]]
  set placed 0
  foreach row $rows {
    if {$placed >= [llength $members]} break
    set origin [[$row getBBox] xMin]
    set x0 [expr {$origin + (($centre - $window / 2 - $origin) / $site) * $site}]
    set x1 [expr {$x0 + $window}]
    set y [[$row getBBox] yMin]
    set taken [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
    set x $x0
    set in_row 0
    while {$in_row < $per_row && $placed < [llength $members]} {
      set inst [lindex $members $placed]
      set width [[$inst getMaster] getWidth]
      set clear 1
      foreach span $taken {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
          set x [expr {$origin + (($right - $origin + $site - 1) / $site) * $site}]
          set clear 0
          break
        }
      }
      if {!$clear} continue
      if {$x + $width > $x1} break
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend taken [list $x [expr {$x + $width}]]
      dict lappend spans $y [list $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
      incr in_row
      incr placed
    }
  }
  if {$placed < [llength $members]} {
    error "stages: only $placed of [llength $members] registers of $stage fit in the strip"
  }
  puts [format "stages: %s, %d registers at x = %.1f um, %d a row" $stage $placed [ord::dbu_to_microns $centre] $per_row]
}

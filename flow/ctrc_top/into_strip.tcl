# Cells into the strip

source $::env(FLOW_DIR_COMMON)/geometry.tcl

# Move every cell that global placement or repair left over the blocked slice rows to the
# nearest edge of the strip, so that legalisation searches near it and not across the slices.
# With CTRC_MARGIN_BUFFERS at 1, an input port's buffer on the south or north edge goes to the
# margin rows beside its pin instead, so that it drives the wire across the slices and the port's
# driver does not (on top-r6 req0_data[17] reached its first buffer at the strip's edge through
# 41 fF and 176 ps, run top-s11). Output buffers stay in the strip, since at the pin they would
# only add their own delay to a wire that the cell ahead of them still drives.
set block [ord::get_db_block]
set slice [lindex [instances_of ctrc_slice] 0]
set bottom [ord::microns_to_dbu [expr {$::env(CTRC_MARGIN) + [macro_height $slice] + 1.08}]]
set top [ord::microns_to_dbu [expr {$::env(CTRC_MARGIN) + [macro_height $slice] + [grid_up $::env(CTRC_STRIP_HEIGHT) 2.16] - 1.08}]]
set moved 0
set ported 0
set port_cells [expr {$::env(CTRC_MARGIN_BUFFERS) ? [margin_port_cells] : [dict create]}]
lassign [margin_bands] south north
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]

# Find the margin rows. A floorplan that cut them to the outer margins and the centre channel
# (before commit 4b3e54b) has none under most pins, and there the buffers stay with the strip's
# cells: 176 of 678 failed legalisation in the margins of top-p12's floorplan (second trial of
# top-c12).
set margin_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach band [list $south $north] {
    lassign $band band_bottom band_top
    if {[ord::dbu_to_microns [$box yMin]] >= $band_bottom && [ord::dbu_to_microns [$box yMax]] <= $band_top} {
      lappend margin_rows [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]]]
    }
  }
}
proc margin_row_under {rows x width band} {
  lassign $band band_bottom band_top
  foreach row $rows {
    lassign $row left right y
    if {$y >= $band_bottom && $y < $band_top && $left <= $x && $x + $width <= $right} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue

  # Put an input port's buffer in the margin rows below or above its pin, unless it is there
  # already or no margin row lies under its pin, and keep repairs off the port's net so that the
  # buffer stays the one load on it
  set band ""
  if {[dict exists $port_cells $inst]} {
    lassign [dict get $port_cells $inst] pin_x side net
    set band [expr {$side eq "south" ? $south : $north}]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {min(max($pin_x - $width / 2.0, $core_left), $core_right - $width)}]
    if {![margin_row_under $margin_rows $x $width $band]} {
      set band ""
    }
  }
  if {$band ne ""} {
    $net setDoNotTouch 1
    lassign $band band_bottom band_top
    set box [$inst getBBox]
    set x_now [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[ord::dbu_to_microns [$box yMin]] >= $band_bottom && [ord::dbu_to_microns [$box yMax]] <= $band_top
        && abs($x_now - $pin_x) <= 20.0} continue
    set cell_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {($band_bottom + $band_top - $cell_height) / 2.0}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr ported
    continue
  }
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {$y < $bottom} {
    $inst setLocation $x $bottom
    incr moved
  } elseif {$y + $height > $top} {
    $inst setLocation $x [expr {$top - $height}]
    incr moved
  }
}
puts "strip: $moved cells moved into the strip and $ported input port buffers into the margins before legalisation"

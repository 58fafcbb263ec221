# Cells into the strip

source $::env(FLOW_DIR_COMMON)/geometry.tcl

# Move every cell that global placement or repair left over the blocked slice rows to the
# nearest edge of the strip, so that legalisation searches near it and not across the slices.
# An input port's buffer on the south or north edge goes to the margin rows beside its pin
# instead, so that it drives the wire across the slices and the port's driver does not (on top-r6
# req0_data[17] reached its first buffer at the strip's edge through 41 fF and 176 ps, run
# top-s11). Output buffers stay in the strip, since at the pin they would only add their own
# delay to a wire that the cell ahead of them still drives.
set block [ord::get_db_block]
set slice [lindex [instances_of ctrc_slice] 0]
set bottom [ord::microns_to_dbu [expr {$::env(CTRC_MARGIN) + [macro_height $slice] + 1.08}]]
set top [ord::microns_to_dbu [expr {$::env(CTRC_MARGIN) + [macro_height $slice] + [grid_up $::env(CTRC_STRIP_HEIGHT) 2.16] - 1.08}]]
set moved 0
set ported 0
set port_cells [margin_port_cells]
lassign [margin_bands] south north
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue

  # Put an input port's buffer in the margin rows below or above its pin, unless it is there
  # already, and keep repairs off the port's net so that the buffer stays the one load on it
  if {[dict exists $port_cells $inst]} {
    lassign [dict get $port_cells $inst] pin_x side net
    $net setDoNotTouch 1
    lassign [expr {$side eq "south" ? $south : $north}] band_bottom band_top
    set box [$inst getBBox]
    set x_now [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[ord::dbu_to_microns [$box yMin]] >= $band_bottom && [ord::dbu_to_microns [$box yMax]] <= $band_top
        && abs($x_now - $pin_x) <= 20.0} continue
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set cell_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [expr {min(max($pin_x - $width / 2.0, $core_left), $core_right - $width)}]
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

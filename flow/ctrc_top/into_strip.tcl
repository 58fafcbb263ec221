# Cells into the strip

source $::env(FLOW_DIR_COMMON)/geometry.tcl

# Move every cell that global placement or repair left over the blocked slice rows to the
# nearest edge of the strip, so that legalisation searches near it and not across the slices
set block [ord::get_db_block]
set slice [lindex [instances_of ctrc_slice] 0]
set bottom [ord::microns_to_dbu [expr {$::env(CTRC_MARGIN) + [macro_height $slice] + 1.08}]]
set top [ord::microns_to_dbu [expr {$::env(CTRC_MARGIN) + [macro_height $slice] + [grid_up $::env(CTRC_STRIP_HEIGHT) 2.16] - 1.08}]]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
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
puts "strip: $moved cells moved into the strip before legalisation"

# Top keep-outs

source $::env(FLOW_DIR_COMMON)/geometry.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set slice [lindex [instances_of ctrc_slice] 0]
set strip_bottom [expr {$::env(CTRC_MARGIN) + [macro_height $slice]}]
set strip_top [expr {$strip_bottom + [grid_up $::env(CTRC_STRIP_HEIGHT) 2.16]}]

# Keep the standard cells in the strip. Placement is blocked over the slice rows, whose channel
# and margins are too narrow for tapped rows and stay free for wires. The rows themselves stay,
# because the placement checker needs rows at every height of the core.
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
foreach {bottom top} [list $core_bottom [expr {$strip_bottom + 1.08}] [expr {$strip_top - 1.08}] $core_top] {
  odb::dbBlockage_create $block [$core xMin] [ord::microns_to_dbu $bottom] [$core xMax] [ord::microns_to_dbu $top]
}
puts [format "keep-out: placement blocked outside y = %.2f to %.2f um" [expr {$strip_bottom + 1.08}] [expr {$strip_top - 1.08}]]

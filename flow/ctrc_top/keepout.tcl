# Top keep-outs

source $::env(FLOW_DIR_COMMON)/geometry.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set slice [lindex [instances_of ctrc_slice] 0]
set strip_bottom [expr {$::env(CTRC_MARGIN) + [macro_height $slice]}]
set strip_top [expr {$strip_bottom + [grid_up $::env(CTRC_STRIP_HEIGHT) 2.16]}]

# Keep the standard cells in the strip, and the channel and margins beside the slices free for
# wires. Beside the slices only the rows in the outer margins and in the centre channel stay,
# because the placement checker needs rows at every height of the core, and the clock ports'
# repeaters stand in the channel (clock_ports.tcl); the rows under the slices go. With
# CTRC_MARGIN_BUFFERS at 1, the south and north margins keep their whole rows for the port
# buffers (into_strip.tcl). The blockages
# are soft, since hard ones would make the checker reject the taps in the margin rows. Global
# placement still leaves cells over the slice rows, which into_strip.tcl moves before each
# legalisation; it leaves the fixed clock port repeaters where they are.
set core_left [$core xMin]
set core_right [$core xMax]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set west_end [expr {[ord::microns_to_dbu $::env(CTRC_MARGIN)] - $halo}]
set east_start [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu $::env(CTRC_MARGIN)] + $halo}]
set row_bottom [ord::microns_to_dbu [expr {$strip_bottom + 1.08}]]
set row_top [ord::microns_to_dbu [expr {$strip_top - 1.08}]]
set west_column 0
set east_column [[$block getDieArea] xMax]
foreach slice [instances_of ctrc_slice] {
  set box [$slice getBBox]
  if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
    set west_column [expr {max($west_column, [$box xMax])}]
  } else {
    set east_column [expr {min($east_column, [$box xMin])}]
  }
}
set cut 0
if {$::env(CTRC_MARGIN_BUFFERS)} {
  lassign [margin_bands] south north
  set south_reach [ord::microns_to_dbu [lindex $south 1]]
  set north_reach [ord::microns_to_dbu [lindex $north 0]]
} else {
  set south_reach [$core yMin]
  set north_reach [$core yMax]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_bottom && [$box yMax] <= $row_top} continue
  if {[$box yMax] <= $south_reach || [$box yMin] >= $north_reach} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {($west_end - $core_left) / $site_width}]
  set east_x [expr {$core_left + (($east_start - $core_left + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($core_right - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $core_left $y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  set channel_x [expr {$core_left + (($west_column + $halo - $core_left + $site_width - 1) / $site_width) * $site_width}]
  set channel_sites [expr {($east_column - $halo - $channel_x) / $site_width}]
  if {$channel_sites > 0} {
    odb::dbRow_create $block ${name}_channel $site $channel_x $y $orient HORIZONTAL $channel_sites $site_width
  }
  incr cut
}
foreach {bottom top} [list $south_reach $row_bottom $row_top $north_reach] {
  set blockage [odb::dbBlockage_create $block $core_left $bottom $core_right $top]
  $blockage setSoft
}
puts [format "keep-out: %d rows cut to the margins and the centre channel, placement blocked from y = %.2f to %.2f um and %.2f to %.2f um" \
  $cut [ord::dbu_to_microns $south_reach] [ord::dbu_to_microns $row_bottom] [ord::dbu_to_microns $row_top] [ord::dbu_to_microns $north_reach]]

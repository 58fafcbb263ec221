# Top macro placement

source $::env(FLOW_DIR_COMMON)/geometry.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set margin $::env(CTRC_MARGIN)

# Place the slices as mirror images about the die's centre lines, pins facing the strip. The
# outline already puts every slice's M5 pins on the top's tracks; the placer's own alignment
# rejects the mirrored copies, so the locations are taken as given.
set slices [instances_of ctrc_slice]
set slice_width [macro_width [lindex $slices 0]]
set slice_height [macro_height [lindex $slices 0]]
set strip [grid_up $::env(CTRC_STRIP_HEIGHT) 2.16]
set east_x [expr {$die_width - $margin - $slice_width}]
set north_y [expr {$margin + $slice_height + $strip}]
foreach slice $slices location [list [list $margin $margin] [list $east_x $margin] [list $margin $north_y] [list $east_x $north_y]] \
    orientation {R0 MY MX R180} {
  place_macro -macro_name [$slice getName] -location $location -orientation $orientation -exact
}
set strip_bottom [expr {$margin + $slice_height}]
set strip_top $north_y

# Place the park queues near the strip's ends, away from the centre cut where most wires cross
# the strip, with their pins facing the centre
set queues [instances_of fakeregfile_128x64]
set queue_width [macro_width [lindex $queues 0]]
set queue_height [macro_height [lindex $queues 0]]
set queue_y [grid_down [expr {($strip_bottom + $strip_top - $queue_height) / 2.0}] 2.16]
set queue_inset 21.6
place_macro -macro_name [[lindex $queues 0] getName] -orientation MY \
  -location [list [grid_up [expr {$core_left + $queue_inset}] 0.054 $core_left] $queue_y]
place_macro -macro_name [[lindex $queues 1] getName] -orientation R0 \
  -location [list [grid_down [expr {$core_right - $queue_inset - $queue_width}] 0.054 $core_left] $queue_y]

puts [format "floorplan: strip from y = %.2f to %.2f um" $strip_bottom $strip_top]

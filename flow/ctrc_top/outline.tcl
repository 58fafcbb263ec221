# Top outline

source $::env(FLOW_DIR_COMMON)/geometry.tcl

# Frame the 2x2 slice array with the strip between the rows. The east column starts on a
# 0.432 um step, so that the mirrored slices keep their M5 pins on the top's tracks, and the
# channel comes out at most 0.432 um wider than asked.
set slices [instances_of ctrc_slice]
if {[llength $slices] != 4} {
  error "outline: expected 4 slices, found [llength $slices]"
}
set slice_width [macro_width [lindex $slices 0]]
set slice_height [macro_height [lindex $slices 0]]
set margin $::env(CTRC_MARGIN)
set strip [grid_up $::env(CTRC_STRIP_HEIGHT) 2.16]
set east_x [grid_up [expr {$margin + $slice_width + $::env(CTRC_CHANNEL)}] 0.432]
set width [expr {$east_x + $slice_width + $margin}]
set height [expr {2 * $margin + 2 * $slice_height + $strip}]
set channel [expr {$east_x - $margin - $slice_width}]
if {$margin > 12.0 || $channel > 12.0} {
  error "outline: margin $margin um and channel $channel um must stay at most 12 um"
}

# Leave 1.08 um between die and core, inside the margin
set inset 1.08
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]
puts [format "outline: slices %.3f x %.3f um, strip %.2f um, channel %.3f um, margin %.2f um, die %.3f x %.3f um" \
  $slice_width $slice_height $strip $channel $margin $width $height]

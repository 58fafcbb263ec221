# Slice outline

source $::env(FLOW_DIR_COMMON)/geometry.tcl

# Size the square core for the target utilisation of cells, taps and macros. The synthesised
# cell area grows by the scan flops (0.073 um2 each) and then by the growth factor for the
# clock tree, repair buffers and taps. A fixed core side, once the outline is frozen, wins.
lassign [netlist_areas] cells macros flops
set growth $::env(CTRC_CELL_GROWTH)
set utilisation $::env(CTRC_UTILISATION)
set final_cells [expr {($cells + 0.0729 * $flops) * $growth}]
if {[info exists ::env(CTRC_CORE_SIDE)] && $::env(CTRC_CORE_SIDE) ne ""} {
  set side [format %.4f $::env(CTRC_CORE_SIDE)]
} else {
  set side [grid_up [expr {sqrt(($final_cells + $macros) / $utilisation)}] 2.16]
}

# Leave a 1.08 um margin, and make the die width 0.024 um off a multiple of 0.096 um, so that
# the clock pin sits on an M5 track at the exact midpoint and mirrored copies keep M5 pins on track.
set margin 1.08
set height [expr {$side + 2 * $margin}]
set width [grid_up [expr {$side + 2 * $margin}] 0.096 0.024]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
puts [format "outline: cells %.0f um2 (%d flops), macros %.0f um2, growth %.2f, core %.2f um square (estimate %.1f%%), die %.3f x %.3f um" \
  $cells $flops $macros $growth $side [expr {100.0 * ($final_cells + $macros) / ($side * $side)}] $width $height]

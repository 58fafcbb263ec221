# Slice macro placement

source $::env(FLOW_DIR_COMMON)/geometry.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Find the macros by master, in way and macro order
set tags [instances_of fakeram7_64x28]
set majors [instances_of fakeram_256x64]
set minors [instances_of fakeram_256x128]
if {[llength $tags] != 4 || [llength $majors] != 1 || [llength $minors] != 4} {
  error "floorplan: expected 4 tag, 1 major and 4 minor macros, found [llength $tags], [llength $majors] and [llength $minors]"
}
set major [lindex $majors 0]
set minor_width [macro_width [lindex $minors 0]]
set minor_height [macro_height [lindex $minors 0]]
set major_width [macro_width $major]
set major_height [macro_height $major]
set tag_width [macro_width [lindex $tags 0]]
set tag_height [macro_height [lindex $tags 0]]

# Split the width left by the macros into three equal logic columns. Columns A and B lie between
# the facing minor pairs, column C between the last minor and the major and tag stack.
set macro_span [expr {4 * $minor_width + max($major_width, $tag_width)}]
set column [expr {($core_right - $core_left - $macro_span) / 3.0}]
if {$column < 14.0} {
  error "floorplan: logic columns of [format %.1f $column] um are too narrow for tap cells"
}

# Place the minor pairs flush with the south edge, pins facing each column. Macros sit on the
# site grid in x and on a 2.16 um grid in y, a multiple of both the row height and the M4 pitch,
# so that macro pins land on M4 tracks.
set bottom [grid_up $core_bottom 2.16]
set x $core_left
foreach {west east} $minors {
  place_macro -macro_name [$west getName] -location [list $x $bottom] -orientation MY
  set x [grid_up [expr {$x + $minor_width + $column}] 0.054 $core_left]
  place_macro -macro_name [$east getName] -location [list $x $bottom] -orientation R0
  set x [grid_up [expr {$x + $minor_width}] 0.054 $core_left]
}

# Place the major in the south-east corner, pins facing column C
set stack_x [grid_down [expr {$core_right - $major_width}] 0.054 $core_left]
place_macro -macro_name [$major getName] -location [list $stack_x $bottom] -orientation R0

# Stack the tags down from the minors' top edge, above the major, pins facing column C
set top [expr {$bottom + $minor_height}]
set tag_x [grid_down [expr {$core_right - $tag_width}] 0.054 $core_left]
foreach tag $tags {
  set y [grid_down [expr {$top - $tag_height}] 2.16]
  place_macro -macro_name [$tag getName] -location [list $tag_x $y] -orientation R0
  set top [expr {$y - 2.16}]
}
if {$top < $bottom + $major_height} {
  error "floorplan: the tag stack overlaps the major macro"
}

puts "floorplan: logic columns [format %.2f $column] um wide, macros below y = [format %.2f [expr {$bottom + $minor_height}]] um"

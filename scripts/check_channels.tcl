# Channel widths at the top

source [file join [file dirname [info script]] read_layout.tcl]
set limit 12.0

# The four slices stand in two columns and two rows. Every gap between the columns, and between a
# slice and the die edge, counts. The strip between the rows holds the top's logic and is not
# judged, only reported.
if {[catch {
  set block [read_block [database_argument CHECK_TOP_ODB]]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ctrc_slice"} continue
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
  if {[llength $slices] != 4} {
    error "[llength $slices] slices in [$block getName], expected 4"
  }
  set die [$block getDieArea]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $micron}}] die_x0 die_y0 die_x1 die_y1
  puts [format "channel_width: die %.3f x %.3f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

  # Sort the slices into the south and north rows, each from west to east
  set by_height [lsort -real -index 2 $slices]
  set south [lsort -real -index 1 [lrange $by_height 0 1]]
  set north [lsort -real -index 1 [lrange $by_height 2 3]]
  set gaps {}
  foreach row {south north} {
    lassign [set $row] west east
    lappend gaps [list "$row row, between [lindex $west 0] and [lindex $east 0]" [expr {[lindex $east 1] - [lindex $west 3]}]]
    lappend gaps [list "$row row, west edge to [lindex $west 0]" [expr {[lindex $west 1] - $die_x0}]]
    lappend gaps [list "$row row, [lindex $east 0] to east edge" [expr {$die_x1 - [lindex $east 3]}]]
  }
  foreach slice $south {
    lappend gaps [list "south edge to [lindex $slice 0]" [expr {[lindex $slice 2] - $die_y0}]]
  }
  foreach slice $north {
    lappend gaps [list "[lindex $slice 0] to north edge" [expr {$die_y1 - [lindex $slice 4]}]]
  }
  set failures {}
  foreach gap $gaps {
    lassign $gap where width
    set verdict [expr {$width >= 0 && $width <= $limit ? "ok" : "over"}]
    puts [format "channel_width: %-40s %7.3f um %s" $where $width $verdict]
    if {$verdict ne "ok"} {
      lappend failures [format "%s %.3f um" $where $width]
    }
  }
  set strip [expr {min([lindex $north 0 2], [lindex $north 1 2]) - max([lindex $south 0 4], [lindex $south 1 4])}]
  puts [format "channel_width: strip between the rows %.3f um (not judged)" $strip]
} message]} {
  puts "channel_width: FAIL ($message)"
  exit 1
}
if {[llength $failures]} {
  puts "channel_width: FAIL (over $limit um or overlapping: [join $failures {, }])"
  exit 1
}
puts "channel_width: PASS (every channel outside the strip at most $limit um)"

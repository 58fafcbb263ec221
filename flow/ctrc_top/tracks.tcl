# Tracks under the mirrored slices' pins

# Add an M3 track under every off-grid signal pin of the slices. A mirrored slice (MY, R180)
# puts its M3 pins half a pitch off the top's M3 grid, and no slice width can keep both its M3
# and its M5 pins on grid when mirrored, so the detailed router would find no access to them.
# The extra tracks are grouped in runs of equal step.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M3]
set grid [$block findTrackGrid $layer]
set on_grid [dict create]
foreach x [$grid getGridX] {
  dict set on_grid $x 1
}
set wanted {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctrc_slice"} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set on_m3 0
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set on_m3 1
        }
      }
    }
    if {!$on_m3} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $on_grid $x]} {
      lappend wanted $x
    }
  }
}
set wanted [lsort -integer -unique $wanted]
set runs {}
if {[llength $wanted]} {
  set start [lindex $wanted 0]
  set last $start
  set step 0
  set count 1
  foreach x [lrange $wanted 1 end] {
    if {$count == 1 || $x - $last == $step} {
      set step [expr {$x - $last}]
      set last $x
      incr count
      continue
    }
    lappend runs [list $start $count $step]
    set start $x
    set last $x
    set step 0
    set count 1
  }
  lappend runs [list $start $count [expr {$step > 0 ? $step : 1}]]
}
foreach run $runs {
  $grid addGridPatternX {*}$run
}
puts "tracks: [llength $wanted] M3 tracks added under off-grid slice pins, in [llength $runs] runs"

# Slice utilisation

source [file join [file dirname [info script]] read_layout.tcl]
set target 52.0
set tolerance 1.0

# Utilisation is the area of the standard cells, taps and macros over the core area, as the
# specification and sign-off count it, with fill and decap left out. The outline steps by whole
# rows and sites, so a figure within one point of the target is taken as on target.
if {[catch {
  set block [read_block [database_argument CHECK_SLICE_ODB]]
  set areas [dict create macro 0.0 logic 0.0 tap 0.0 fill 0.0 decap 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set areas [cell_kind $master] [expr {[dict get $areas [cell_kind $master]] + [master_area $master]}]
  }
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $micron}]
  set height [expr {double([$core dy]) / $micron}]
  set macros [dict get $areas macro]
  set cells [expr {[dict get $areas logic] + [dict get $areas tap]}]
  if {[dict get $areas logic] == 0} {
    error "no standard cells in [$block getName]"
  }
  set utilisation [expr {100.0 * ($cells + $macros) / ($width * $height)}]
  set free_share [expr {100.0 * $cells / ($width * $height - $macros)}]
  set side [expr {sqrt(($cells + $macros) / ($target / 100.0))}]
  puts [format "slice_utilisation: core %.3f x %.3f um, macros %.1f um2, logic cells %.1f um2, taps %.1f um2" \
    $width $height $macros [dict get $areas logic] [dict get $areas tap]]
  puts [format "slice_utilisation: %.2f%% against %.0f%%, %+.2f points" $utilisation $target [expr {$utilisation - $target}]]
  puts [format "slice_utilisation: standard cells fill %.2f%% of the core area that the macros leave" $free_share]
  puts [format "slice_utilisation: a square core of %.2f um gives %.0f%% on these areas" $side $target]
} message]} {
  puts "slice_utilisation: FAIL ($message)"
  exit 1
}
if {abs($utilisation - $target) > $tolerance} {
  puts [format "slice_utilisation: FAIL (%.2f%%, more than %.0f point from %.0f%%)" $utilisation $tolerance $target]
  exit 1
}
puts [format "slice_utilisation: PASS (%.2f%%, within %.0f point of %.0f%%)" $utilisation $tolerance $target]

# Area of hold-repair buffers

source [file join [file dirname [info script]] read_layout.tcl]
set limit 10.0

# Sum the logic cell area and the area that hold repair added. Hold repair names its buffers
# hold<N>. Delay cells (HB*) serve only hold, so every one counts, whatever its name.
proc hold_areas {block} {
  set areas [dict create logic 0.0 hold 0.0 cells 0 named 0 delay 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "logic"} continue
    set area [master_area $master]
    dict set areas logic [expr {[dict get $areas logic] + $area}]
    set named [regexp {^hold[0-9]+$} [$inst getName]]
    set delay [string match HB* [$master getName]]
    if {$named && ![regexp {^(BUF|HB)} [$master getName]]} {
      error "hold cell [$inst getName] is a [$master getName], neither buffer nor delay cell"
    }
    if {$named || $delay} {
      dict set areas hold [expr {[dict get $areas hold] + $area}]
      dict incr areas cells
      dict incr areas named $named
      dict incr areas delay $delay
    }
  }
  return $areas
}

if {[catch {
  set slice [hold_areas [read_block [database_argument CHECK_SLICE_ODB]]]
  set top [hold_areas [read_block [database_argument CHECK_TOP_ODB]]]
  set chip [dict map {key value} $top {expr {$value + 4 * [dict get $slice $key]}}]
  set failures {}
  foreach level {slice top chip} label {"slice" "top's own" "top with four slices"} {
    set areas [set $level]
    if {[dict get $areas logic] == 0} {
      error "no logic cells in the $label"
    }
    set share [expr {100.0 * [dict get $areas hold] / [dict get $areas logic]}]
    puts [format "hold_buffer_area: %-20s %6d hold cells (%d named hold<N>, %d delay cells), %8.1f um2 in %8.1f um2 of logic, %.2f%%" \
      $label [dict get $areas cells] [dict get $areas named] [dict get $areas delay] [dict get $areas hold] [dict get $areas logic] $share]
    if {$share >= $limit} {
      lappend failures [format "%s %.2f%%" $label $share]
    }
  }
} message]} {
  puts "hold_buffer_area: FAIL ($message)"
  exit 1
}
if {[llength $failures]} {
  puts "hold_buffer_area: FAIL (not under $limit%: [join $failures {, }])"
  exit 1
}
puts "hold_buffer_area: PASS (hold cells under $limit% of the logic cell area at each level and in the whole block)"

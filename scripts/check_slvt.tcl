# SLVT share of the standard cells

source [file join [file dirname [info script]] read_layout.tcl]
set limit 28.0

# Count logic cells by threshold flavour. Fill, tap and decap cells are left out, and macros
# and the hardened slices are not standard cells.
proc count_flavours {block} {
  set counts [dict create L 0 R 0 SL 0 SRAM 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "logic"} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      error "cell [$inst getName] has the master [$master getName] of no known flavour"
    }
    dict incr counts $flavour
  }
  return $counts
}

if {[catch {
  set slice [count_flavours [read_block [database_argument CHECK_SLICE_ODB]]]
  set top [count_flavours [read_block [database_argument CHECK_TOP_ODB]]]
  set chip [dict map {flavour count} $top {expr {$count + 4 * [dict get $slice $flavour]}}]
  set failures {}
  foreach level {slice top chip} label {"slice" "top's own" "top with four slices"} {
    set counts [set $level]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {$total == 0} {
      error "no logic cells in the $label"
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    puts [format "slvt_share: %-20s %7d cells, LVT %d, RVT %d, SLVT %d, SLVT share %.2f%%" \
      $label $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
    if {$share > $limit} {
      lappend failures [format "%s %.2f%%" $label $share]
    }
  }
} message]} {
  puts "slvt_share: FAIL ($message)"
  exit 1
}
if {[llength $failures]} {
  puts "slvt_share: FAIL (over $limit%: [join $failures {, }])"
  exit 1
}
puts "slvt_share: PASS (SLVT share of logic cells at most $limit% at each level and in the whole block)"

# Clock-pin slew against the constraints' clock-path limit

source [file join [file dirname [info script]] clock_sessions.tcl]

# Judge both levels unless a levels entry narrows them
set levels {ctrc_slice ctrc_top}
if {[llength $argv] % 2 == 0 && [dict exists $argv levels]} {
  set levels [dict get $argv levels]
}
set keys {slice_views out}
foreach level $levels {
  set prefix [dict get {ctrc_slice slice ctrc_top top} $level]
  lappend keys ${prefix}_odb ${prefix}_parasitics
}
set options [read_arguments $argv $keys]
set failures [missing_inputs $options $levels {slow typical fast}]
if {[llength $failures]} {
  puts "clock_pin_slew: FAIL ([join $failures {; }])"
  exit 1
}

# Judge extracted parasitics only. Placement estimates serve a trial, which then fails.
foreach level $levels {
  set prefix [dict get {ctrc_slice slice ctrc_top top} $level]
  if {[dict get $options ${prefix}_parasitics] eq "placement"} {
    lappend failures "the $prefix's parasitics are estimated from placement"
  }
}
set limited 0

# Every pin of every clock network is read: tree cells, gates, muxes, register, latch and SRAM
# clock pins, and the slices' clock pins at the top.
set commands {}
foreach level $levels {
  set prefix [dict get {ctrc_slice slice ctrc_top top} $level]
  foreach mode $modes {
    foreach corner {slow typical fast} {
      lappend commands [list $level $mode $corner] [clock_command [dict get $options out] $level $mode $corner \
        [dict get $options ${prefix}_odb] [dict get $options ${prefix}_parasitics] [dict get $options slice_views]]
    }
  }
}
puts "clock_pin_slew: timing [dict size $commands] sessions, two at a time"
run_in_pairs [dict values $commands]

dict for {session command} $commands {
  lassign $session level mode corner
  if {[catch {clock_lines $command} lines]} {
    puts "clock_pin_slew: $lines"
    lappend failures "$level $mode $corner not timed"
    continue
  }
  set measured 0
  foreach line $lines {
    if {[lindex $line 0] ne "slew"} continue
    lassign $line - clock limit worst pin over count
    set measured 1
    if {$limit eq "none"} {
      puts [format "clock_pin_slew: %-10s %-7s %-7s %-8s worst %7.1f ps at %s, %d pins, no limit set" \
        $level $mode $corner $clock $worst $pin $count]
      continue
    }
    incr limited
    set verdict [expr {$over == 0 ? "ok" : "over"}]
    puts [format "clock_pin_slew: %-10s %-7s %-7s %-8s worst %7.1f ps at %s, limit %s ps, %d of %d pins above it (%s)" \
      $level $mode $corner $clock $worst $pin $limit $over $count $verdict]
    if {$over} {
      lappend failures [format "%s %s %s %s %.1f ps over %s ps on %d pins" $level $mode $corner $clock $worst $limit $over]
    }
  }
  if {!$measured} {
    lappend failures "$level $mode $corner has no clock network"
  }
}

if {!$limited} {
  lappend failures "no mode's constraints set a clock-path max_transition, so no limit was judged"
}
if {[llength $failures]} {
  puts "clock_pin_slew: FAIL ([join $failures {; }])"
  exit 1
}
puts "clock_pin_slew: PASS ($limited clock limits met at every pin of [join $levels { and }], in [join $modes {, }] at slow, typical and fast)"

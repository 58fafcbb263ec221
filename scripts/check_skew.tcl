# Clock skew in the slice and through the hierarchy

source [file join [file dirname [info script]] clock_sessions.tcl]
set options [read_arguments $argv {slice_odb slice_parasitics top_odb top_parasitics slice_views out}]
set out [dict get $options out]
set slice_limit 80.0
set hierarchy_limit 100.0
set failures [missing_inputs $options {ctrc_slice ctrc_top} {slow fast}]
if {[llength $failures]} {
  puts "skew: FAIL ([join $failures {; }])"
  exit 1
}

# Judge extracted parasitics only. Placement estimates serve a trial, which then fails.
foreach level {slice top} {
  if {[dict get $options ${level}_parasitics] eq "placement"} {
    lappend failures "the $level's parasitics are estimated from placement"
  }
}

# Skew is the spread of clock arrivals at the register, latch and SRAM clock pins, each arrival
# midway between early and late. The hierarchy counts the top's sinks and, for every slice, the
# arrival at its clock pin plus the slice's own insertion delays from its routed database.
set clocked {}
foreach mode $modes {

  # Time the top first, for the arrival and slew at each slice clock pin
  puts "skew: timing the top in $mode at slow and fast"
  if {$mode eq "shift"} {
    puts "skew: shift is timed with scan_en free, on the same tree, so that every clock gate passes its clock"
  }
  set top_commands {}
  foreach corner {slow fast} {
    dict set top_commands $corner [clock_command $out ctrc_top $mode $corner [dict get $options top_odb] \
      [dict get $options top_parasitics] [dict get $options slice_views]]
  }
  run_in_pairs [dict values $top_commands]
  set top_sinks {}
  set blocks {}
  set source_slews {}
  foreach corner {slow fast} {
    dict set top_sinks $corner {}
    dict set blocks $corner {}
    dict set source_slews $corner ""
    if {[catch {clock_lines [dict get $top_commands $corner]} lines]} {
      puts "skew: $lines"
      lappend failures "top $mode $corner not timed"
      continue
    }
    foreach line $lines {
      switch -- [lindex $line 0] {
        sinks { dict set top_sinks $corner [lindex $line 1] [lrange $line 2 end] }
        block { dict lappend blocks $corner [lrange $line 1 end] }
      }
    }
    set slews [lmap block [dict get $blocks $corner] {expr {[lindex $block 0] eq "core_clk" ? [lindex $block 3] : [continue]}}]
    if {[llength $slews]} {
      dict set source_slews $corner [format %.2f [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]]
    }
  }

  # Time the slice, driven as the top drives it
  puts "skew: timing the slice in $mode at slow and fast"
  set slice_commands {}
  foreach corner {slow fast} {
    dict set slice_commands $corner [clock_command $out ctrc_slice $mode $corner [dict get $options slice_odb] \
      [dict get $options slice_parasitics] [dict get $options slice_views] [dict get $source_slews $corner]]
  }
  run_in_pairs [dict values $slice_commands]

  foreach corner {slow fast} {

    # Judge the slice alone
    set slice {}
    if {[catch {clock_lines [dict get $slice_commands $corner]} lines]} {
      puts "skew: $lines"
      lappend failures "slice $mode $corner not timed"
      set lines {}
    }
    foreach line $lines {
      if {[lindex $line 0] eq "sinks" && [lindex $line 1] eq "core_clk"} {
        set slice [lrange $line 2 end]
      }
    }
    if {[llength $slice]} {
      lassign $slice count early early_pin late late_pin
      dict set clocked slice $mode $corner $count
      set skew [expr {$late - $early}]
      set verdict [expr {$skew <= $slice_limit ? "ok" : "over"}]
      puts [format "skew: slice %-7s %-4s core_clk %6.1f ps over %d pins (%.1f at %s, %.1f at %s) %s" \
        $mode $corner $skew $count $early $early_pin $late $late_pin $verdict]
      if {$verdict ne "ok"} {
        lappend failures [format "slice %s %s %.1f ps" $mode $corner $skew]
      }
    } elseif {[llength $lines]} {
      lappend failures "slice $mode $corner has no core_clk sink"
    }

    # Judge each clock of the top, with the slices' registers under core_clk
    dict for {clock entry} [dict get $top_sinks $corner] {
      lassign $entry count early early_pin late late_pin
      if {$clock eq "core_clk"} {
        dict set clocked top $mode $corner $count
      }
      set spread [list [list $early $early_pin] [list $late $late_pin]]
      set slice_pins 0
      foreach block [dict get $blocks $corner] {
        lassign $block block_clock block_pin arrival
        if {$block_clock ne $clock} continue
        incr slice_pins
        if {![llength $slice]} continue
        lappend spread [list [expr {$arrival + [lindex $slice 1]}] "$block_pin+[lindex $slice 2]"]
        lappend spread [list [expr {$arrival + [lindex $slice 3]}] "$block_pin+[lindex $slice 4]"]
        incr count [lindex $slice 0]
      }
      if {$slice_pins && ![llength $slice]} {
        lappend failures "top $mode $corner $clock: the slice's insertion delay is unknown"
      }
      if {$clock eq "core_clk" && $slice_pins != 4} {
        lappend failures "top $mode $corner: $slice_pins slice clock pins on core_clk, expected 4"
      }
      set spread [lsort -real -index 0 $spread]
      lassign [lindex $spread 0] early early_pin
      lassign [lindex $spread end] late late_pin
      set skew [expr {$late - $early}]
      set verdict [expr {$skew <= $hierarchy_limit ? "ok" : "over"}]
      puts [format "skew: top   %-7s %-4s %-8s %6.1f ps over %d pins (%.1f at %s, %.1f at %s) %s" \
        $mode $corner $clock $skew $count $early $early_pin $late $late_pin $verdict]
      if {$verdict ne "ok"} {
        lappend failures [format "hierarchy %s %s %s %.1f ps" $mode $corner $clock $skew]
      }
    }
    if {![dict exists [dict get $top_sinks $corner] core_clk]} {
      lappend failures "top $mode $corner has no core_clk sink"
    }
  }
}

# Hold shift to every clock pin that capture clocks on core_clk, so that a clock stopped at a
# clock gate cannot leave its registers out of the shift figure
if {"shift" in $modes && "capture" in $modes} {
  foreach level {slice top} {
    foreach corner {slow fast} {
      if {![dict exists $clocked $level shift $corner] || ![dict exists $clocked $level capture $corner]} {
        lappend failures "$level $corner: shift or capture has no core_clk sinks to compare"
        continue
      }
      set shift [dict get $clocked $level shift $corner]
      set capture [dict get $clocked $level capture $corner]
      puts "skew: $level $corner shift clocks $shift of the $capture core_clk pins that capture clocks"
      if {$shift != $capture} {
        lappend failures "$level $corner: shift clocks $shift core_clk pins, capture $capture"
      }
    }
  }
}

if {[llength $failures]} {
  puts "skew: FAIL ([join $failures {; }])"
  exit 1
}
puts "skew: PASS (slice within $slice_limit ps, hierarchy within $hierarchy_limit ps, every mode at slow and fast)"

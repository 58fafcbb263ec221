# Top clock balance

source /opt/signoff/sdc.tcl

# Return the term that drives a net, or NULL where a port drives it
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Tell whether an instance drives nothing, as the tree builder's dummy loads do
proc dummy_load {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Return the root net of a clock net, traced up through buffers and inverters, or NULL where the
# trace meets a clock gate, a mux or a register
proc ungated_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      return NULL
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
}

# Tell whether a clock net hangs on core_clk with no clock gate above it. A park queue on a
# gated net would lose edges whenever that gate's enable is low.
proc ungated_core_net {net} {
  set root [ungated_root $net]
  return [expr {$root ne "NULL" && [$root getName] eq "core_clk"}]
}

# Return the slice view's clock insertion at a corner in ps, midway between its shortest and
# longest path
proc slice_insertion {corner} {
  set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
  set view [lsearch -inline -glob $libraries */ctrc_slice_$corner.lib]
  set channel [open $view]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    if {![regexp "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "clock: no $kind clock tree path in $view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Return the core clock's leaves at a corner, as a dict from name to mean arrival in ps and the
# pin in front of which a delay cell goes. A leaf is a net that drives only registers and SRAM
# clock pins, delayed at its driver's input, or a slice clock pin, whose arrival counts the
# slice's own insertion.
proc core_leaves {corner} {
  set insertion [slice_insertion $corner]
  set block [ord::get_db_block]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend arrivals [$net getName] [expr {1e12 * [dict get $corners $corner]}]
  }
  set slice_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set port [[$term getMTerm] getName]
      if {$port ni {core_clk clk wclk rclk}} continue
      set pin [get_pins [$inst getName]/$port]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times core_clk $corner]} continue
      set arrival [expr {1e12 * [dict get $times core_clk $corner]}]
      if {[[$inst getMaster] getName] eq "ctrc_slice"} {
        dict set slice_pins [get_full_name $pin] [expr {$arrival + $insertion}]
      } else {
        dict lappend arrivals [[$term getNet] getName] $arrival
      }
    }
  }

  set leaves {}
  dict for {name times} $arrivals {
    set net [$block findNet $name]
    set driver [net_driver $net]
    set input NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    }
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] && ![dummy_load [$term getInst]]} {
        incr loads
      }
    }
    if {$input eq "NULL" || $loads != [llength $times]} {
      puts "clock: $name has other loads or no buffer driver, left as it is"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set leaves $name [list $mean [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]]
  }
  dict for {name arrival} $slice_pins {
    dict set leaves $name [list $arrival [get_pins $name]]
  }
  return $leaves
}

# Tell whether a term is the output of a buffer or delay cell
proc clock_buffer {term} {
  return [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]
}

# Give each latch a leaf of its own, fed by a buffer from the clock net the given number of
# levels above its leaf, or from the highest buffer below a clock gate or mux. The lockup
# latches open on the falling edge, which reaches them about 50 ps after the rising edge reaches
# the registers of their leaf, and they sit at the slice scan inputs, far from those registers.
proc split_latches {levels} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm CLK]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set root [ungated_root $net]
    if {$root ne "NULL" && [$root getName] ne "core_clk"} continue
    for {set level 0} {$level < $levels} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![clock_buffer $driver]} break
      set upper [[[$driver getInst] findITerm A] getNet]
      set upper_driver [net_driver $upper]
      if {$upper_driver eq "NULL" || ![clock_buffer $upper_driver]} break
      set net $upper
    }
    lassign [$term getAvgXY] found x y
    $term disconnect
    $term connect $net
    lappend moved [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # Buffer each latch where it stands, with the parasitics brought up to date first
  estimate_parasitics -placement
  foreach entry $moved {
    lassign $entry name x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] -load_pins [get_pins $name/CLK] \
      -location [list $x $y] -buffer_name clock_latch -net_name clock_latch_net
  }
  puts "clock: [llength $moved] latches on leaves of their own"
}

# Delay the early leaves of the core clock tree, slice clock pins included, to the latest leaf
# at the slow corner. The tree builder balances the branches behind the clock gates, and the
# slices on their macro branch, only coarsely against the register tree, and it ignores
# latencies set on pins. Each pass puts delay cells beside every leaf that is more than the
# tolerance early. The cells are rated on their slow side, so a leaf is never made late, and
# the next pass adds what is still missing. Only leaves whose names match the pattern are
# delayed, and the estimate command brings the parasitics up to date after each pass.
proc balance_core_tree {tolerance passes {pattern *} {estimate {estimate_parasitics -placement}}} {
  set delay_cells {
    70 HB4xp67_ASAP7_75t_L
    55 HB3xp67_ASAP7_75t_L
    40 HB2xp67_ASAP7_75t_L
    27 HB1xp67_ASAP7_75t_L
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  {*}$estimate
  set leaves [core_leaves slow]
  set target [tcl::mathfunc::max {*}[lmap entry [dict values $leaves] {lindex $entry 0}]]
  puts [format "clock: %d core clock leaves, latest at %.1f ps" [dict size $leaves] $target]
  set latest [lsort -real -decreasing -index 1 [lmap {name entry} $leaves {list $name [lindex $entry 0]}]]
  foreach entry [lrange $latest 0 4] {
    puts [format "clock:   %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
  }
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set delayed 0
    dict for {name entry} $leaves {
      lassign $entry arrival load_pin
      set short [expr {$target - $arrival}]
      if {$short <= $tolerance || ![string match $pattern $name]} continue
      incr delayed
      lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

      # Drive a slice clock pin from a buffer, for a clean slew into the slice
      if {[[[[sta::sta_to_db_pin $load_pin] getInst] getMaster] isBlock]} {
        insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] -load_pins $load_pin \
          -location $location -buffer_name clock_delay_$added -net_name clock_delay_net_$added
        set buffer [[net_driver [[sta::sta_to_db_pin $load_pin] getNet]] getInst]
        set load_pin [get_pins [$buffer getName]/A]
        dict set leaves $name [list $arrival $load_pin]
        incr added
        set short [expr {$short - 30}]
      }

      # Add the longest delay cells that fit into what is missing, and the shortest one for a
      # remainder above the tolerance
      set cells {}
      foreach {delay cell} $delay_cells {
        while {$short - $delay >= -$tolerance / 2.0} {
          lappend cells $cell
          set short [expr {$short - $delay}]
        }
      }
      if {$short > $tolerance} {
        lappend cells [lindex $delay_cells end]
      }
      foreach cell $cells {
        insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $load_pin \
          -location $location -buffer_name clock_delay_$added -net_name clock_delay_net_$added
        incr added
      }
    }

    {*}$estimate
    set current [core_leaves slow]
    set times [lmap entry [dict values $current] {lindex $entry 0}]
    puts [format "clock: pass %d, %d leaves delayed, leaves now from %.1f to %.1f ps" $pass $delayed \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    if {!$delayed} break
    dict for {name entry} $current {
      if {[dict exists $leaves $name]} {
        dict set leaves $name [lreplace [dict get $leaves $name] 0 0 [lindex $entry 0]]
      }
    }
  }
  puts "clock: $added delay cells in the core clock tree"
}

# Clock tree hooks

# Before the tree: estimate clock wires on M5, which has 19 ohm/um against the platform's
# 51, and take the SRAM clock pins off the clock net. The tree builder would put the SRAMs on a
# macro tree of their own and clock them well before the registers that use their data.
proc detach_sram_clocks {} {
  set_wire_rc -clock -layer M5
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match ctrc_* [$master getName]]} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] in {clk wclk rclk}} {
        lappend detached [list $term [$term getNet]]
        $term disconnect
      }
    }
  }
  puts "clock: [llength $detached] SRAM clock pins taken off the clock net"
  return $detached
}

# After the tree: hang each SRAM clock pin on the nearest leaf net of the register tree. A leaf
# filter, where given, is a command that takes a net and tells whether it may serve.
proc attach_sram_clocks {detached {leaf_filter ""}} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {$leaf_filter ne "" && ![{*}$leaf_filter $net]} continue
    dict set leaves [$net getName] $net
  }
  foreach entry $detached {
    lassign $entry term original
    lassign [$term getAvgXY] found x y
    set best NULL
    set best_distance 1e12
    foreach net [dict values $leaves] {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq "NULL"} {
      set best $original
    }
    $term connect $best
  }
  puts "clock: [llength $detached] SRAM clock pins hung on register leaves"
}

# After the tree: time the ports against the built tree, then repair setup and hold
proc repair_after_tree {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -placement

  # Free the delay cells for hold repair, which the platform bars with every *xp* cell. A
  # scan input needs about 25 ps of hold at the fast corner, and HB1xp67 gives it in two
  # thirds of the area of a BUFx2.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}

# After the SRAMs hang on register leaves: give each SRAM clock pin a buffer of its own, driven
# from the net in front of its leaf's buffer, so that it is clocked about as late as the leaf's
# registers. On the leaf itself a minor SRAM's clock pin slowed its registers' clock to 62.5 ps
# at TT against the 60 ps limit.
proc buffer_sram_clocks {detached} {
  set moved {}
  foreach entry $detached {
    set term [lindex $entry 0]
    set leaf [$term getNet]
    set driver NULL
    foreach other [$leaf getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    $term disconnect
    $term connect [$input getNet]
    lappend moved [list $term [$driver getAvgXY]]
  }

  # Estimate the changed nets again, which insert_buffer requires
  estimate_parasitics -placement
  set count 0
  foreach entry $moved {
    lassign $entry term location
    lassign $location found x y
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_clock_$count -net_name sram_clock_net_$count
    incr count
  }
  puts "clock: $count SRAM clock pins given a buffer beside their leaf's buffer"
}

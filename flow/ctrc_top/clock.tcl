# Top clock tree

source $::env(FLOW_DIR_COMMON)/clock_tree.tcl

# Return the root net of a clock net, traced up through buffers and inverters, or NULL where the
# trace meets a clock gate, a mux or a register
proc ungated_root {net} {
  while {1} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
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

# Hang each park-queue clock pin on the nearest leaf of the core clock tree. Leaves behind a clock
# gate, and those of the AHB and TAP clocks, are left out: a queue on a gated leaf would lose
# edges whenever that gate's enable is low.
proc attach_to_core_leaves {detached} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    set root [ungated_root $net]
    if {$root eq "NULL" || [$root getName] ne "core_clk"} continue
    dict set leaves [$net getName] $net
  }
  foreach entry $detached {
    lassign $entry term original
    lassign [$term getAvgXY] found x y
    set best $original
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
    $term connect $best
    puts [format "clock: %s/%s on %s, driver %.1f um away" [[$term getInst] getName] [[$term getMTerm] getName] \
      [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# Repair setup, then hold with a bounded share of buffers. The scan chains join registers behind
# different clock gates, and an unbounded hold repair kept adding buffers on a few scan inputs
# whose slack no longer moved.
proc repair_top_after_tree {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(CTRC_PLACE_REPAIR_PASSES) -verbose
  catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(CTRC_HOLD_BUFFER_PERCENT) -verbose} hold_result
  puts "hold repair: $hold_result"
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}

# The same file serves before and after the tree, which run in one session
if {![info exists ::sram_clocks]} {
  set ::sram_clocks [detach_sram_clocks]
} else {
  attach_to_core_leaves $::sram_clocks
  repair_top_after_tree $::env(FLOW_DIR_BLOCK)/flow.sdc
}

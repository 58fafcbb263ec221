# Top ECO

source $::env(FLOW_DIR_COMMON)/eco_round.tcl

# Load the routed top with the parasitics of its slow and fast corners
set spef_dir $::env(CTRC_SPEF_DIR)
eco_load $::env(CTRC_ECO_START) [dict create slow $spef_dir/SS.spef fast $spef_dir/FF.spef] $::env(FLOW_DIR_BLOCK)/flow.sdc

# Return the latest arrival at a pin in the slow corner, or nothing when no edge reaches it
proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "-INF" || $arrival < -1e6} {
    return ""
  }
  return $arrival
}

# Find the median clock arrival of the top's own registers
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^SDFH} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [clock_arrival [get_full_name $pin]]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "eco: top registers' median clock arrival %.1f ps" $median]

# Delay each slice's clock pin so that the middle of its own insertion lands on that median. The
# tree was balanced to an earlier view of the slice whose insertion was about 30 ps longer.
set insertion $::env(CTRC_SLICE_INSERTION)
set delay_cell [get_lib_cells */$::env(CTRC_CLOCK_DELAY_CELL)]
set per_cell $::env(CTRC_CLOCK_DELAY_PS)
eco_route {
  foreach slice [get_cells -filter "ref_name == ctrc_slice" *] {
    set pin "[get_full_name $slice]/core_clk"
    set short [expr {$::median - ([clock_arrival $pin] + $::insertion)}]
    set count [expr {int(floor($short / $::per_cell))}]
    puts [format "eco: %s short by %.1f ps, %d delay cells" $pin $short $count]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $pin] \
        -buffer_name [get_full_name $slice]_clock_delay_$index -net_name [get_full_name $slice]_clock_delay
    }
  }
  estimate_parasitics -placement
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
report_worst_slack -min
report_worst_slack -max

# Hand the database to the final report and GDS of the eco variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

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

# Return the slice's clock insertion at the slow corner in ps, midway between its shortest and
# longest path, from the routed slice timed in an OpenROAD process of its own at the given clock slew at
# its pin (slice_insertion.tcl). The view's own figure serves where no routed slice is found.
proc slice_insertion {slew} {
  set results $::env(CTRC_SLICE_RESULTS)
  if {[file exists $results/6_final.odb] && [file exists $results/6_final.spef]} {
    set ::env(CTRC_SLICE_SLEW) [format %.2f $slew]
    catch {exec [info nameofexecutable] -exit -no_splash -threads 1 $::env(FLOW_DIR_BLOCK)/slice_insertion.tcl 2>@1} output
    if {[regexp {slice insertion: \d+ sinks, ([0-9.]+) to ([0-9.]+) ps} $output line early late]} {
      puts "clock: $line"
      return [expr {($early + $late) / 2.0}]
    }
    puts "clock: the routed slice was not timed, its view's insertion serves"
  }
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */ctrc_slice_slow.lib]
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

# Return the mean slew (ps) at the slices' clock pins at the slow corner
proc slice_pin_slew {} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ctrc_slice"} continue
    lappend slews [get_property [get_pins [$inst getName]/core_clk] slew_max]
  }
  return [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
}

# Return the core clock's leaves at the slow corner, as a dict from name to mean arrival in ps,
# the pin in front of which a delay cell goes, and the leaf's kind. A leaf is a net that drives
# only registers and SRAM clock pins (kind register), or one lockup latch (kind latch, timed on
# its falling edge, which opens it), delayed at its driver's input, or a slice clock pin (kind
# slice), whose arrival counts the slice's own insertion (::slice_insertion_ps).
proc core_leaves {} {
  set block [ord::get_db_block]
  set arrivals {}
  set latch_nets {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set term [sta::sta_to_db_pin $pin]
    set net [$term getNet]
    dict lappend arrivals [$net getName] [expr {1e12 * [dict get $corners slow]}]
    if {[string match DLL* [[[$term getInst] getMaster] getName]]} {
      dict set latch_nets [$net getName] 1
    }
  }
  set slice_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set port [[$term getMTerm] getName]
      if {$port ni {core_clk clk wclk rclk}} continue
      set pin [get_pins [$inst getName]/$port]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times core_clk slow]} continue
      set arrival [expr {1e12 * [dict get $times core_clk slow]}]
      if {[[$inst getMaster] getName] eq "ctrc_slice"} {
        dict set slice_pins [get_full_name $pin] [expr {$arrival + $::slice_insertion_ps}]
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
    set kind [expr {[dict exists $latch_nets $name] ? "latch" : "register"}]
    dict set leaves $name [list $mean [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] $kind]
  }
  dict for {name arrival} $slice_pins {
    dict set leaves $name [list $arrival [get_pins $name] slice]
  }
  return $leaves
}

# Bring the arrivals of known leaves up to date, keeping their delay pins
proc update_leaves {leaves} {
  dict for {name entry} [core_leaves] {
    if {[dict exists $leaves $name]} {
      dict set leaves $name [lreplace [dict get $leaves $name] 0 0 [lindex $entry 0]]
    }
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
      set upper [upper_clock_net $net]
      if {$upper eq "NULL"} break
      set net $upper
    }
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    lassign [$term getAvgXY] found x y
    $term disconnect
    $term connect $net
    lappend moved [list [$inst getName] [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] \
      [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]]
  }

  # Buffer each latch halfway along its wire from the new driver, which splits the long wire in
  # two, with the parasitics brought up to date first
  estimate_parasitics -placement
  foreach entry $moved {
    lassign $entry name x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] -load_pins [get_pins $name/CLK] \
      -location [list $x $y] -buffer_name clock_latch -net_name clock_latch_net
  }
  puts "clock: [llength $moved] latches on leaves of their own"
}

# Return the clock net one buffer level above a net, or NULL where a buffer does not drive it or
# a buffer does not drive the net above
proc upper_clock_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![clock_buffer $driver]} {
    return NULL
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  set upper_driver [net_driver $upper]
  if {$upper_driver eq "NULL" || ![clock_buffer $upper_driver]} {
    return NULL
  }
  return $upper
}

# Delay cells and their delays (ps) at the slow corner, longest first. The delays are those
# measured with the wire each drives on the routed top-r7 (HB4 57.3, HB3 50.9, HB2 42.9 to 45.9,
# HB1 33.6 to 34.7 ps); rated 70, 55, 40 and 27 ps, the cells left leaves 10 to 20 ps late.
set ::clock_delay_cells {
    57 HB4xp67_ASAP7_75t_L
    51 HB3xp67_ASAP7_75t_L
    44 HB2xp67_ASAP7_75t_L
    34 HB1xp67_ASAP7_75t_L
}

# Return the longest delay cells that fit into what is missing (ps), within half the tolerance,
# and one shortest cell more where what is then left exceeds half that cell's delay. A remainder
# HB1 for 11 ps left leaves 16 to 24 ps late (gate _66850_ on top-r7).
proc delay_cells_for {short tolerance} {
  set cells {}
  foreach {delay cell} $::clock_delay_cells {
    while {$short - $delay >= -$tolerance / 2.0} {
      lappend cells $cell
      set short [expr {$short - $delay}]
    }
  }
  if {$short > [lindex $::clock_delay_cells end-1] / 2.0} {
    lappend cells [lindex $::clock_delay_cells end]
  }
  return $cells
}

# Return the clock gate above a clock net, traced up through buffers and delay cells, or NULL
# where the trace meets a port or any other cell
proc gate_above {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $cell]} {
      return NULL
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
}

# Insert a cell in front of a load pin and return the new cell's input pin. The counter and
# prefix name the cell.
proc insert_clock_cell {cell load_pin location prefix counter} {
  upvar $counter added
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $load_pin \
    -location $location -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
  incr added
  set term [sta::sta_to_db_pin $load_pin]
  return [get_pins [[[net_driver [$term getNet]] getInst] getName]/A]
}

# Return the location (um) of a term
proc term_location {term} {
  lassign [$term getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Return the Manhattan distance (um) between two locations
proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Give the registers of a clock net that also drives further clock buffers a leaf buffer of their
# own, so that the balancing can delay them. The builder leaves a few such nets, and the one
# below the largest gate held its registers 80 ps early. Return the number of nets split.
proc split_mixed_leaves {} {
  set block [ord::get_db_block]
  set pins_of {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend pins_of [$net getName] $pin
  }

  # Count the park queues' clock pins with the registers, so that a leaf that also feeds a
  # buffer gives them a leaf of their own too. Left on such a leaf, park queue 0's clock came
  # 140 ps before the latest register (run top-s7).
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "ctrc_slice"} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] ni {clk rclk wclk} || [$term getNet] eq "NULL"} continue
      dict lappend pins_of [[$term getNet] getName] [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
  }
  set split 0
  dict for {name pins} $pins_of {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![clock_buffer $driver]} continue
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] && ![dummy_load [$term getInst]]} {
        incr loads
      }
    }
    if {$loads == [llength $pins]} continue
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
    set cell [expr {[llength $pins] > 8 ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pins \
      -location $location -buffer_name clock_leaf_split_$split -net_name clock_leaf_split_net_$split
    puts "clock: [llength $pins] clock pins of $name on a leaf of their own"
    incr split
  }
  return $split
}

# Return the latest register arrival (ps) below each clock gate that hangs on core_clk with no
# gate above it
proc latest_below_gates {} {
  set latest {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set gate [gate_above [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate eq "NULL"} continue
    set arrival [expr {1e12 * [dict get $corners slow]}]
    set name [$gate getName]
    if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
      dict set latest $name $arrival
    }
  }
  return $latest
}

# Move the delay that every register below a clock gate needs in front of the gate's clock pin.
# Delayed only at its leaves, a gate takes its clock a few hundred ps before its registers, and
# the path from a register to the gate's enable loses that time (262 ps on the global routes of
# one tree). Each gate is delayed by what its latest register is short of the target at the slow
# corner, less half the tolerance, so that no register becomes late. Gates below another gate or
# a mux keep their clock. The chain in front of a gate ends on a buffer, beside the gate or, for
# a gate farther than the wire limit (um) from its parent driver, halfway to it. That buffer goes
# in first and is timed before the delay cells are chosen: rated at 30 ps, the buffer before a
# far gate measured 43.7 ps on top-r7, and an HB cell that drove the gate was slow and could
# not be upsized, so the slew repair split its net (clock_group_1633060). A gate short by less
# than one HB1 and the tolerance keeps its clock, and its registers take the delay at their
# leaves. Return the number of gates delayed.
proc hoist_clock_gates {target tolerance wire_limit} {
  set block [ord::get_db_block]
  set least [expr {[lindex $::clock_delay_cells end-1] + $tolerance}]
  set added 0
  set places {}
  dict for {name arrival} [latest_below_gates] {
    set gate [$block findInst $name]
    set clock_term [$gate findITerm CLK]
    if {![ungated_core_net [$clock_term getNet]]} {
      puts "clock: gate $name sits below another gate or a mux, left as it is"
      continue
    }
    set short [expr {$target - $arrival - $tolerance / 2.0}]
    if {$short < $least} continue
    set location [term_location $clock_term]
    set cell BUFx4_ASAP7_75t_L
    set parent [net_driver [$clock_term getNet]]
    if {$parent ne "NULL"} {
      set parent_location [term_location $parent]
      if {[distance $location $parent_location] > $wire_limit} {
        set location [list [expr {([lindex $location 0] + [lindex $parent_location 0]) / 2.0}] \
          [expr {([lindex $location 1] + [lindex $parent_location 1]) / 2.0}]]
        set cell BUFx12f_ASAP7_75t_L
      }
    }
    set input [insert_clock_cell $cell [get_pins $name/CLK] $location clock_gate_delay added]
    dict set places $name [list $input $location]
  }
  if {![dict size $places]} {
    return 0
  }

  # Time the gates' buffers, then add the delay cells for what is still missing
  estimate_parasitics -placement
  set cells 0
  dict for {name arrival} [latest_below_gates] {
    if {![dict exists $places $name]} continue
    lassign [dict get $places $name] input location
    set short [expr {$target - $arrival - $tolerance / 2.0}]
    foreach cell [delay_cells_for $short $tolerance] {
      set input [insert_clock_cell $cell $input $location clock_gate_delay added]
      incr cells
    }
  }
  puts "clock: [dict size $places] clock gates delayed by [dict size $places] buffers and $cells delay cells"
  return [dict size $places]
}

# Give the clock gates whose output wire runs farther than the wire limit (um) a stronger cell
# of their own flavour. Most gates are ICGx1 and stand beside their parent leaf, up to 73 um from
# the root of their subtree, and the slew repair then split the gate's output (clock_group_4033084
# after _66890_ on top-r7), which made its registers later than every other leaf.
proc upsize_far_gates {wire_limit {cell ICGx4}} {
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^ICG(x[0-9a-zA-Z]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> size flavour]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set location [term_location $output]
    set far 0
    foreach term [[$output getNet] getITerms] {
      if {[$term isOutputSignal]} continue
      if {[distance $location [term_location $term]] > $wire_limit} {
        set far 1
      }
    }
    if {!$far} continue
    set stronger [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
    if {$stronger eq "NULL" || [$stronger getWidth] <= [$master getWidth]} continue
    $inst swapMaster $stronger
    incr upsized
  }
  puts "clock: $upsized clock gates with a far output wire upsized to $cell"
  return $upsized
}

# Cells with which a late leaf is hastened, from the longest, with their delays (ps) on top-r7.
# The last delay cell in front of a leaf becomes a shorter one, or at last a buffer. Cells are
# swapped rather than taken out: the first trial of top-c12 took them out of the database and
# stopped on EST-0104 in its fourth pass.
set ::clock_hasten_cells {
    57 HB4xp67_ASAP7_75t_L
    51 HB3xp67_ASAP7_75t_L
    44 HB2xp67_ASAP7_75t_L
    34 HB1xp67_ASAP7_75t_L
    23 BUFx12f_ASAP7_75t_L
}

# Swap the last delay cell that the flow put in front of a leaf's delay pin for a shorter one, by
# at most the given time (ps). Return the time taken off, or 0.
proc hasten_leaf {load_pin most} {
  set driver [net_driver [[sta::sta_to_db_pin $load_pin] getNet]]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {![string match clock_delay_* [$inst getName]]} {
    return 0
  }
  set ratings [dict create {*}[lreverse $::clock_hasten_cells]]
  set name [[$inst getMaster] getName]
  if {![dict exists $ratings $name]} {
    return 0
  }
  set now [dict get $ratings $name]
  set best ""
  foreach {delay cell} $::clock_hasten_cells {
    if {$delay < $now && $now - $delay <= $most} {
      set best $cell
      set taken [expr {$now - $delay}]
    }
  }
  if {$best eq ""} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return $taken
}

# Feed a latch's leaf buffer from one buffer level higher up. Return 1 where it moved.
proc raise_latch_feed {load_pin} {
  set term [sta::sta_to_db_pin $load_pin]
  set upper [upper_clock_net [$term getNet]]
  if {$upper eq "NULL"} {
    return 0
  }
  $term disconnect
  $term connect $upper
  return 1
}

# Buffer sizes from the weakest, with which a slice clock pin's delay is trimmed
set ::slice_trim_cells {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

# Step the buffer whose input is a slice leaf's delay pin, and which drives the slice clock pin, one size weaker (later) or stronger (earlier).
# Return 1 where it changed.
proc trim_slice_buffer {pin later} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set index [lsearch $::slice_trim_cells [[$inst getMaster] getName]]
  if {$index < 0 || ![string match clock_delay_* [$inst getName]]} {
    return 0
  }
  incr index [expr {$later ? -1 : 1}]
  if {$index < 0 || $index >= [llength $::slice_trim_cells]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $::slice_trim_cells $index]]
  return 1
}

# Return the aim (ps) of a leaf of the given kind. Registers and latches aim at the target, and
# the slices at the middle of the band that the registers end in.
proc leaf_aim {kind target tolerance} {
  return [expr {$kind eq "slice" ? $target - $tolerance / 2.0 : $target}]
}

# Put the buffers that a leaf needs ahead of its delay cells: one beside a slice clock pin, and
# for a leaf farther than the wire limit (um) from its parent driver that is short by more than
# the pair's 46 ps on top-r7, one beside that driver and another halfway to the leaf. A far leaf
# short by less takes its cells beside its own driver, since the pair alone left such leaves up
# to 27 ps late (first trial of top-c12). The parent's wire to the leaves of the largest gated nets ran 80
# to 150 um and its slew exceeded the clock limit, and a BUFx4 beside the parent that drove the
# whole wire gave its leaf 193 ps of slew at the slow corner (run top-s7). Return the leaf entry
# with its new delay pin and the place of its delay cells.
proc buffer_leaf {entry short tolerance wire_limit counter} {
  upvar $counter added
  lassign $entry arrival load_pin kind
  set term [sta::sta_to_db_pin $load_pin]
  set location [term_location $term]
  set buffers {}
  if {$kind eq "slice"} {
    set buffers [list [list BUFx4_ASAP7_75t_L $location]]
  } else {
    set parent [net_driver [$term getNet]]
    if {$parent ne "NULL"} {
      set parent_location [term_location $parent]
      if {[distance $location $parent_location] > $wire_limit && $short > 46 + $tolerance / 2.0} {
        set halfway [list [expr {([lindex $location 0] + [lindex $parent_location 0]) / 2.0}] \
          [expr {([lindex $location 1] + [lindex $parent_location 1]) / 2.0}]]
        set location $parent_location
        set buffers [list [list BUFx12f_ASAP7_75t_L $halfway] [list BUFx12f_ASAP7_75t_L $location]]
      }
    }
  }
  foreach buffer $buffers {
    lassign $buffer cell place
    set load_pin [insert_clock_cell $cell $load_pin $place clock_delay added]
  }
  return [list [llength $buffers] [list $arrival $load_pin $kind $location]]
}

# Delay the early leaves of the core clock tree, slice clock pins included, to the target at
# the slow corner, and shorten a delay cell of a leaf that ended late. The tree builder balances
# the branches behind the clock gates, and the slices on their macro branch, only coarsely
# against the register tree, and it ignores latencies set on pins. The first pass puts the
# buffers that far leaves and slice pins need, times them, and only then chooses delay cells;
# rated at 30 ps, a far leaf's BUFx12f pair measured 46 ps on top-r7. Each pass adds delay cells
# to every leaf more than the tolerance early, and shortens the last one of a leaf more than the
# tolerance late. A latch that is late with no cell to shorten moves its feed one buffer level
# up. The slice pins are held to their own tolerance by the size of the buffer beside them,
# since one HB1 is 34 ps. Return the number of cells added.
proc balance_leaves {leaves target tolerance slice_tolerance passes wire_limit {first 1} {pattern *} {estimate {estimate_parasitics -placement}}} {
  set added 0
  if {$first} {
    set buffered 0
    dict for {name entry} $leaves {
      lassign $entry arrival load_pin kind
      set limit [expr {$kind eq "slice" ? $slice_tolerance : $tolerance}]
      set short [expr {[leaf_aim $kind $target $tolerance] - $arrival}]
      if {$short <= $limit || ![string match $pattern $name]} continue
      lassign [buffer_leaf $entry $short $tolerance $wire_limit added] count entry
      dict set leaves $name $entry
      incr buffered $count
    }
    {*}$estimate
    set leaves [update_leaves $leaves]
    puts "clock: $buffered buffers for far leaves and slice pins"
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set delayed 0
    set hastened 0
    set swaps {}
    dict for {name entry} $leaves {
      lassign $entry arrival load_pin kind location
      if {![string match $pattern $name]} continue
      set short [expr {[leaf_aim $kind $target $tolerance] - $arrival}]
      if {$location eq ""} {
        set location [term_location [sta::sta_to_db_pin $load_pin]]
      }
      if {$kind eq "slice" && abs($short) > $slice_tolerance && abs($short) <= [lindex $::clock_delay_cells end-1] / 2.0} {
        lappend swaps [list trim_slice_buffer $load_pin [expr {$short > 0}] $kind]
        continue
      }
      if {$short > $tolerance} {
        set cells [delay_cells_for $short $tolerance]
        foreach cell $cells {
          insert_clock_cell $cell $load_pin $location clock_delay added
        }
        if {[llength $cells]} {
          incr delayed
        }
        continue
      }
      if {-$short > $tolerance} {
        lappend swaps [list hasten_leaf $load_pin [expr {-$short + $tolerance / 2.0}] $kind]
      }
    }

    # Swap cells and move latch feeds once every cell of the pass is in, since an insertion
    # after such an edit finds the parasitics estimate out of date (EST-0104, first trial of
    # top-c12)
    foreach swap $swaps {
      lassign $swap command load_pin amount kind
      if {$command eq "trim_slice_buffer"} {
        if {[trim_slice_buffer $load_pin $amount]} {
          incr delayed
        }
      } elseif {[hasten_leaf $load_pin $amount]} {
        incr hastened
      } elseif {$kind eq "latch" && [raise_latch_feed $load_pin]} {
        incr hastened
      }
    }
    {*}$estimate
    set leaves [update_leaves $leaves]
    set registers [lmap entry [dict values $leaves] {expr {[lindex $entry 2] eq "register" ? [lindex $entry 0] : [continue]}}]
    set latches [lmap entry [dict values $leaves] {expr {[lindex $entry 2] eq "latch" ? [lindex $entry 0] : [continue]}}]
    set slices [lmap entry [dict values $leaves] {expr {[lindex $entry 2] eq "slice" ? [lindex $entry 0] : [continue]}}]
    set late [llength [lmap entry [dict values $leaves] {expr {[lindex $entry 0] > $target + $tolerance ? 1 : [continue]}}]]
    set line [format "clock: pass %d, %d leaves delayed and %d hastened, %d later than the tolerance" $pass $delayed $hastened $late]
    foreach {label times} [list registers $registers latches $latches slices $slices] {
      if {[llength $times]} {
        append line [format ", %s %.1f to %.1f ps" $label [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
    }
    puts $line
    if {!$delayed && !$hastened} break
  }
  set ::core_clock_leaves $leaves
  puts "clock: $added cells added in the core clock tree"
  return $added
}

# Balance the core clock tree at the slow corner. The target is the latest register, SRAM or
# slice leaf on its rising edge. The lockup latches are balanced on their falling edge, which
# opens them, and are left out of the target: in top-c10 a latch's fall set it at 738.3 ps,
# 55.4 ps above the latest register leaf, and every leaf was delayed by that much. Only leaves
# whose names match the pattern are delayed, and the estimate command brings the parasitics up
# to date after each step. Where every leaf may be delayed, each clock gate first takes the delay
# that all its registers need (CTRC_CLOCK_HOIST). The slice pins keep their own tolerance
# (CTRC_CLOCK_SLICE_TOLERANCE).
proc balance_core_tree {tolerance passes wire_limit {pattern *} {estimate {estimate_parasitics -placement}}} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  {*}$estimate
  if {![info exists ::slice_insertion_ps]} {
    set ::slice_insertion_ps [slice_insertion [slice_pin_slew]]
  }
  puts [format "clock: slice insertion %.2f ps" $::slice_insertion_ps]
  set slice_tolerance [expr {[info exists ::env(CTRC_CLOCK_SLICE_TOLERANCE)] ? $::env(CTRC_CLOCK_SLICE_TOLERANCE) : $tolerance}]
  set leaves [core_leaves]
  set rising [lmap {name entry} $leaves {expr {[lindex $entry 2] ne "latch" ? [list $name [lindex $entry 0]] : [continue]}}]
  set latest [lsort -real -decreasing -index 1 $rising]
  set target [lindex $latest 0 1]
  set ::core_clock_target $target
  puts [format "clock: %d core clock leaves, latest register or slice leaf at %.1f ps" [dict size $leaves] $target]
  foreach entry [lrange $latest 0 4] {
    puts [format "clock:   %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
  }
  set latch_times [lmap entry [dict values $leaves] {expr {[lindex $entry 2] eq "latch" ? [lindex $entry 0] : [continue]}}]
  if {[llength $latch_times]} {
    puts [format "clock: latches on their falling edge from %.1f to %.1f ps" [tcl::mathfunc::min {*}$latch_times] [tcl::mathfunc::max {*}$latch_times]]
  }
  if {$pattern eq "*" && [info exists ::env(CTRC_CLOCK_HOIST)] && $::env(CTRC_CLOCK_HOIST)} {
    if {[hoist_clock_gates $target $tolerance $wire_limit]} {
      {*}$estimate
      set leaves [update_leaves $leaves]
      set times [lmap entry [dict values $leaves] {lindex $entry 0}]
      puts [format "clock: after the gates, leaves from %.1f to %.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  balance_leaves $leaves $target $tolerance $slice_tolerance $passes $wire_limit 1 $pattern $estimate
}

# Return the strongest cell of the same function and threshold flavour as a master, or the
# master itself
proc strongest_equivalent {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} $name -> function flavour]} {
    return $master
  }
  set cell [lindex [get_lib_cells */$name] 0]
  set best $master
  set best_area [expr {[$master getWidth] * [$master getHeight]}]
  foreach candidate_cell [get_lib_cells */${function}x*_ASAP7_75t_$flavour] {
    set candidate [[ord::get_db] findMaster [get_name $candidate_cell]]
    if {$candidate eq "NULL" || [string match *xp* [$candidate getName]]} continue
    if {![sta::equiv_cells $cell $candidate_cell]} continue
    set area [expr {[$candidate getWidth] * [$candidate getHeight]}]
    if {$area > $best_area} {
      set best $candidate
      set best_area $area
    }
  }
  return $best
}

# Repair the clock nets whose clock pins see more than the limit (ps) at the slow corner:
# give the driver its strongest equivalent, and where that is not enough, split the net's loads
# into groups that each span at most the wire limit and give each group a buffer of its own.
# Sign-off's limit is 60 ps at the typical corner, which the slow corner reads about a tenth
# higher. A net that a port drives is left to the port's chain (clock_ports.tcl).
proc slow_clock_nets {limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
  return $nets
}

# Split a list of loads, each {pin x y} in dbu, into groups whose bounding box spans at most
# the given half-perimeter (dbu). A group too wide is cut at the widest gap along its longer
# side, so that a few far loads part from a close group rather than halving it.
proc cluster_loads {loads span} {
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [cluster_loads [lrange $sorted 0 [expr {$cut - 1}]] $span] \
    [cluster_loads [lrange $sorted $cut end] $span]]
}

# The splitting runs in rounds, since a driver whose groups lie far from it can still be slow
# after one; each round first upsizes the drivers of the slow nets. A group's buffer stands
# halfway between the driver and the group's centroid, so that it takes half of the wire, which
# lies beside the driver where the loads do. At the centroid, a buffer for one far load left the
# whole wire on the driver, and the next round put a second buffer beside the first, each adding
# 27 to 30 ps (clock_group_6733111 and clock_group_533049 on top-r7). A net that an earlier
# group's buffer drives, and a group whose buffer would stand beside its driver or its only load,
# are left to the upsizing. With split at 0 the repair only upsizes. Return the nets still over.
proc repair_clock_slew {limit wire_limit {estimate {}} {rounds 2} {split 1}} {
  set upsized 0
  set split_nets 0
  set buffered 0
  set near [expr {$wire_limit / 6.0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    dict for {name net} [slow_clock_nets $limit] {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      # A fixed cell keeps its size: a wider one would overlap its neighbours (the clock ports'
      # repeaters, clock_ports.tcl)
      if {[$inst isFixed]} continue
      set stronger [strongest_equivalent [$inst getMaster]]
      if {$stronger eq [$inst getMaster]} continue
      $inst swapMaster $stronger
      incr upsized
    }
    {*}$estimate
    set nets [slow_clock_nets $limit]
    if {[dict size $nets] == 0 || !$split} break
    dict for {name net} $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        puts "clock: $name has a port driver, left as it is"
        continue
      }
      if {[string match clock_group_* [[$driver getInst] getName]]} continue
      set driver_location [term_location $driver]
      set loads {}
      set macro_loads {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] found x y
        set load [list [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] $x $y]
        if {[[[$term getInst] getMaster] isBlock]} {
          lappend macro_loads $load
        } else {
          lappend loads $load
        }
      }
      # A macro's clock pins (25 fF each on the register files) beside registers on one leaf
      # get a buffer of their own, however close they lie: on top-r8 the park queue's register
      # file hung on a register leaf and slowed the wire to the leaf's registers to 89 ps at TT
      # (run top-s14q), where no group was wide enough to split
      set groups [cluster_loads $loads [ord::microns_to_dbu $wire_limit]]
      set own {}
      if {[llength $macro_loads] && [llength $loads]} {
        set own [list $macro_loads]
      } elseif {[llength $macro_loads]} {
        set groups [cluster_loads $macro_loads [ord::microns_to_dbu $wire_limit]]
      }
      set placed 0
      foreach group [concat $own $groups] {
        set count [llength $group]
        set sum_x [tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]
        set sum_y [tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]
        set centroid [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
        set location [list [expr {([lindex $centroid 0] + [lindex $driver_location 0]) / 2.0}] \
          [expr {([lindex $centroid 1] + [lindex $driver_location 1]) / 2.0}]]
        set macro_group [expr {[llength $own] && $group eq [lindex $own 0]}]
        if {!$macro_group && [distance $location $driver_location] < $near} continue
        if {!$macro_group && $count == 1 && [distance $location $centroid] < $near} continue
        set cell [expr {$count > 8 || $macro_group ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [lmap load $group {lindex $load 0}] \
          -location $location -buffer_name clock_group_$buffered -net_name clock_group_net_$buffered
        incr buffered
        incr placed
      }
      if {$placed} {
        incr split_nets
      }
    }
    {*}$estimate
    puts "clock: slew round $round, [dict size $nets] slow clock nets split into $buffered groups so far"
  }
  set left [slow_clock_nets $limit]
  puts "clock: $upsized clock drivers upsized, $split_nets slow clock nets split into $buffered groups, [dict size $left] still over $limit ps"
  dict for {name net} $left {
    set driver [net_driver $net]
    set cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    puts "clock:   over $limit ps: $name, driven by $cell"
  }
  return $left
}

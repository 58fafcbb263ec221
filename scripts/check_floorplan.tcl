# Floorplan and scan check

set level $::env(DESIGN_NAME)
set stage $::env(CTRC_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set failures {}
puts "check: $level at $stage"

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc check_orientations {master_name expected} {
  set found [instances_of $master_name]
  if {[llength $found] != [llength $expected]} {
    fail "[llength $found] instances of $master_name, expected [llength $expected]"
    return
  }
  foreach inst $found orientation $expected {
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], expected $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "[$inst getName] is [$inst getPlacementStatus], expected fixed"
    }
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# utilisation: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilisation [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
if {$level eq "ctrc_slice"} {
  set target [expr {100.0 * $::env(CTRC_UTILISATION)}]
  if {[$core dx] != [$core dy]} {
    fail "slice core is [microns [$core dx]] x [microns [$core dy]] um, not square"
  }
  if {[string match 6_* $stage]} {
    set low [expr {$target - 1.0}]
  } else {
    set low [expr {$target - 12.0}]
  }
  if {$utilisation < $low || $utilisation > $target + 1.0} {
    fail [format "utilisation %.1f%%, expected %.1f%% to %.1f%% at %s" $utilisation $low [expr {$target + 1.0}] $stage]
  }
}
puts [format "check: utilisation %.1f%%" $utilisation]

# macro orientation and arrangement
if {$level eq "ctrc_slice"} {
  check_orientations fakeram_256x128 {MY R0 MY R0}
  check_orientations fakeram_256x64 {R0}
  check_orientations fakeram7_64x28 {R0 R0 R0 R0}
  set minors [instances_of fakeram_256x128]
  foreach {west east} $minors {
    set gap [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
    if {$gap < 14.0} {
      fail [format "logic column between [$west getName] and [$east getName] is %.2f um" $gap]
    }
  }
  foreach macro [concat $minors [instances_of fakeram_256x64] [instances_of fakeram7_64x28]] {
    if {[microns [[$macro getBBox] yMax]] > $die_height / 2.0 + 30.0} {
      fail "[$macro getName] reaches into the logic band along the pin edge"
    }
  }
} else {
  check_orientations ctrc_slice {R0 MY MX R180}
  check_orientations fakeregfile_128x64 {MY R0}
  lassign [instances_of ctrc_slice] south_west south_east north_west north_east
  set channel [expr {[microns [[$south_east getBBox] xMin]] - [microns [[$south_west getBBox] xMax]]}]
  set strip [expr {[microns [[$north_west getBBox] yMin]] - [microns [[$south_west getBBox] yMax]]}]
  set margins [list [microns [[$south_west getBBox] xMin]] [microns [[$south_west getBBox] yMin]] \
    [expr {$die_width - [microns [[$north_east getBBox] xMax]]}] [expr {$die_height - [microns [[$north_east getBBox] yMax]]}]]
  if {$channel > 12.0 || $channel < 0.0} {
    fail [format "channel between slice columns is %.2f um, at most 12 um" $channel]
  }
  foreach edge {west south east north} margin $margins {
    if {$margin > 12.0} {
      fail [format "%s margin to the die edge is %.2f um, at most 12 um" $edge $margin]
    }
  }
  set strip_bottom [microns [[$south_west getBBox] yMax]]
  set strip_top [microns [[$north_west getBBox] yMin]]
  foreach queue [instances_of fakeregfile_128x64] {
    set box [$queue getBBox]
    if {[microns [$box yMin]] < $strip_bottom || [microns [$box yMax]] > $strip_top} {
      fail "[$queue getName] lies outside the strip"
    }
    if {abs(([microns [$box xMin]] + [microns [$box xMax]]) / 2.0 - $die_width / 2.0) < $die_width / 4.0} {
      fail "[$queue getName] sits near the centre cut"
    }
  }
  set stage_index 0
  foreach xbus_stage $::env(CTRC_XBUS_STAGES) {
    incr stage_index
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $xbus_stage.* [$inst getName]] && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$inst getBBox]
        set sum [expr {$sum + ([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
        incr count
      }
    }
    set expected [expr {$die_width * $stage_index / 3.0}]
    if {$count == 0 || abs($sum / $count - $expected) > 10.0} {
      fail [format "crossing stage %s is not placed around x = %.1f um" $xbus_stage $expected]
    }
  }
  puts [format "check: channel %.2f um, strip %.2f um, margins %s um" $channel $strip [lmap value $margins {format %.2f $value}]]
}

# Keep-outs: no cell in a macro's halo, and at the top no cell outside the strip, taps and
# endcaps aside, the clock ports' fixed repeaters in the centre channel (clock_ports.tcl) and
# the input port buffers in the south and north margins.
# Global placement is not legal yet, so before detailed placement the cells in keep-outs are
# counted and not failed.
set legal [expr {![string match {3_[1-4]_*} $stage]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
  }
}

# An input port's own buffer may stand in the south or north margin's rows at the top, within
# 20 um of its pin (into_strip.tcl): the one buffer on the net of an input port on that edge,
# clock ports aside
set port_cells [dict create]
if {$level eq "ctrc_top"} {
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk ahb_hclk tap_tck}} continue
    set box [$bterm getBBox]
    if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} continue
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
      dict set port_cells [[[lindex $terms 0] getInst] getName] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set south_reach [expr {[[$south_west getBBox] yMin] - [ord::microns_to_dbu 1.08]}]
  set north_reach [expr {[[$north_west getBBox] yMax] + [ord::microns_to_dbu 1.08]}]
}
set intruders 0
set margin_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  if {[string match clock_port_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach halo $macro_boxes {
    lassign $halo x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set inside 1
      break
    }
  }
  if {$level eq "ctrc_top" && ($y < [ord::microns_to_dbu $strip_bottom] || $y > [ord::microns_to_dbu $strip_top])} {
    if {([$box yMax] <= $south_reach || [$box yMin] >= $north_reach) && [dict exists $port_cells [$inst getName]]
        && abs($x - [dict get $port_cells [$inst getName]]) <= [ord::microns_to_dbu 20.0]} {
      incr margin_buffers
    } else {
      set inside 1
    }
  }
  if {$inside && [incr intruders] <= 5 && $legal} {
    fail "[$inst getName] lies in a keep-out at ([format %.2f [microns $x]], [format %.2f [microns $y]]) um"
  }
}
if {$intruders > 5 && $legal} {
  fail "[expr {$intruders - 5}] more cells lie in keep-outs"
}
puts "check: $intruders cells in keep-outs[expr {$legal ? {} : {, before legalisation}}], $margin_buffers input port buffers in the margins"

# pin sides and layers
proc pin_box {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return {}
}
set sides {}
if {$level eq "ctrc_slice"} {
  set rules {{* north {M3 M5}}}
} else {
  set rules {
    {core_clk south {M5}}
    {{ahb_hclk tap_tck} north {M5}}
    {{core_rst_n req* rsp* mem_* reenc_*} south {M7}}
    {{ahb_* tap_*} north {M7}}
    {{xbus_in_* scan_en} west {M4 M6}}
    {{xbus_out_*} east {M4 M6}}
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [pin_box $term]
  if {![llength $box]} {
    fail "pin $name is not placed"
    continue
  }
  lassign $box layer x0 y0 x1 y1
  if {$y1 >= $die_height - 0.001} {
    set side north
  } elseif {$y0 <= 0.001} {
    set side south
  } elseif {$x0 <= 0.001} {
    set side west
  } else {
    set side east
  }
  set expected {}
  if {$level eq "ctrc_top" && [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
    set expected [list [expr {$chain < 16 ? "west" : "east"}] {M4 M6}]
  } else {
    foreach rule $rules {
      lassign $rule patterns rule_side layers
      if {[llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
        set expected [list $rule_side $layers]
        break
      }
    }
  }
  if {![llength $expected]} {
    fail "pin $name has no rule"
    continue
  }
  lassign $expected rule_side layers
  if {$side ne $rule_side || $layer ni $layers} {
    fail "pin $name is on the $side edge on $layer, expected the $rule_side edge on [join $layers { or }]"
  }
  if {$level eq "ctrc_top" && $side in {west east}} {
    if {$y0 < $strip_bottom || $y1 > $strip_top} {
      fail "pin $name lies outside the strip's height"
    }
  }
  if {$name eq "core_clk" && abs(($x0 + $x1) / 2.0 - $die_width / 2.0) > 0.05} {
    fail [format "core_clk is at x = %.3f um, not at the edge's midpoint %.3f um" [expr {($x0 + $x1) / 2.0}] [expr {$die_width / 2.0}]]
  }
  dict incr sides $side
}
puts "check: pins by edge $sides"

# scan flops: every register of the design is a scan flop whose enable reaches scan_en
# through buffers alone
proc from_port {net port_name} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port_name} {
        return 1
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set excluded [expr {[info exists ::env(CTRC_SCAN_EXCLUDE)] ? $::env(CTRC_SCAN_EXCLUDE) : {}}]
set scan 0
set plain 0
set loose 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set inst_name [$inst getName]
  if {[string match SDFH* $name]} {
    incr scan
    if {![from_port [[$inst findITerm SE] getNet] scan_en] && [incr loose] <= 5} {
      fail "$inst_name has its scan enable off scan_en"
    }
  } elseif {[string match DFFHQN* $name]} {
    if {![llength [lmap pattern $excluded {expr {[string match $pattern $inst_name] ? 1 : [continue]}}]]} {
      if {[incr plain] <= 5} {
        fail "$inst_name is not a scan flop"
      }
    }
  }
}
if {$plain > 5} {
  fail "[expr {$plain - 5}] more registers are not scan flops"
}
if {$loose > 5} {
  fail "[expr {$loose - 5}] more scan flops have their enable off scan_en"
}
if {$scan == 0} {
  fail "no scan flops"
}
puts "check: $scan scan flops, $plain plain flops outside the exclusions"

# scan chains: trace each chain back from its end to its scan input
proc chain_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list pin $term]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port $term]
    }
  }
  return NULL
}

proc trace_chain {sink_net} {
  set flops 0
  set lockup_last 0
  set first 1
  set last_flop ""
  set net $sink_net
  for {set step 0} {$step < 100000} {incr step} {
    set found [chain_driver $net]
    if {$found eq "NULL"} {
      return [list $flops "" $lockup_last $last_flop]
    }
    lassign $found kind driver
    if {$kind eq "port"} {
      return [list $flops [$driver getName] $lockup_last $last_flop]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match DLL* $master]} {
      set lockup_last [expr {$lockup_last || $first}]
      set net [[$inst findITerm D] getNet]
    } elseif {[string match SDFH* $master]} {
      if {$last_flop eq ""} {
        set last_flop [$inst getName]
      }
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    } else {
      return [list $flops "" $lockup_last $last_flop]
    }
    set first 0
  }
  return [list $flops "" $lockup_last $last_flop]
}

set chain_count $::env(CTRC_SCAN_CHAINS)
set sinks [expr {[info exists ::env(CTRC_SCAN_SINKS)] ? $::env(CTRC_SCAN_SINKS) : {}}]
set not_last [expr {[info exists ::env(CTRC_SCAN_NOT_LAST)] ? $::env(CTRC_SCAN_NOT_LAST) : {}}]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  if {[llength $sinks]} {
    lassign [split [lindex $sinks $k] /] sink_inst sink_pin
    set term [[$block findInst $sink_inst] findITerm $sink_pin]
  } else {
    set term [$block findBTerm "scan_out\[$k\]"]
  }
  if {$term eq "NULL"} {
    fail "chain $k has no end pin"
    continue
  }
  lassign [trace_chain [$term getNet]] flops start lockup last_flop
  if {$start ne "scan_in\[$k\]"} {
    fail "chain $k starts at '$start', expected scan_in\[$k\]"
  }
  if {!$lockup} {
    fail "chain $k does not end on a lockup latch"
  }
  foreach pattern $not_last {
    if {[string match $pattern $last_flop]} {
      fail "chain $k ends on $last_flop"
    }
  }
  lappend lengths $flops
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$shortest < 0.95 * $longest} {
    fail "chains of $shortest to $longest flops, more than 5% apart"
  }
  puts "check: $chain_count chains of $shortest to $longest flops"
}

# routing layers: the setting, signal wires and supply pins
set top_layers [dict create ctrc_slice {M6 M6} ctrc_top {M7 M9}]
lassign [dict get $top_layers $level] signal_top supply_top
if {$::env(MAX_ROUTING_LAYER) ne $signal_top} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected $signal_top"
}
set tech [ord::get_db_tech]
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $signal_level} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[dict keys $layers] ne [list $supply_top]} {
    fail "supply pin [$term getName] is on [dict keys $layers], expected $supply_top"
  }
}

foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  error "check: $level at $stage failed [llength $failures] checks"
}
puts "check: $level at $stage passed"

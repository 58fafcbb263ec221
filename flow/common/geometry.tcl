# Floorplan helpers

# Return the instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Round a coordinate up or down to a grid that starts at origin
proc grid_up {value pitch {origin 0.0}} {
  return [format %.4f [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]]
}

proc grid_down {value pitch {origin 0.0}} {
  return [format %.4f [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]]
}

# Sum the area of the standard cells and of the macros, and count the plain flops
proc netlist_areas {} {
  set cells 0.0
  set macros 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      if {[string match DFFHQN* [$master getName]]} {
        incr flops
      }
    }
  }
  return [list $cells $macros $flops]
}

# Return the buffers that stand alone on the net of an input port on the die's south or north
# edge, each with its pin's centre x (um) and its edge: the port buffers that go in the margin
# rows beside their pins. Clock ports are left out, since their repeaters stand in the centre
# channel.
proc margin_port_cells {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set cells [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in {core_clk ahb_hclk tap_tck}} continue
    set box [$bterm getBBox]
    if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} continue
    set terms [$net getITerms]
    if {[llength $terms] != 1} continue
    set inst [[lindex $terms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set side [expr {[$box yMin] <= [$die yMin] ? "south" : "north"}]
    dict set cells $inst [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $side $net]
  }
  return $cells
}

# Return the south and north margins' row bands, as {bottom top} in um, clear of the slices'
# 1.08 um row halo
proc margin_bands {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set reach [expr {$::env(CTRC_MARGIN) - 1.08}]
  return [list [list [ord::dbu_to_microns [$core yMin]] $reach] \
    [list [expr {$die_height - $reach}] [ord::dbu_to_microns [$core yMax]]]]
}

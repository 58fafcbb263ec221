# Keep signal routing off the power grid's own layers, M8 and M9
#
# M8 and M9 carry only the power grid's straps, 2 um wide and 1.125 um (M8) and 1.333 um (M9)
# apart. The kit's design rule manual ties the gap between two M8 edges, and between two M9 edges,
# to the edges' length (rules S.1 to S.8 of each layer): a short M8 shape in the gap between two
# straps breaks them, and the router's technology view knows only the 40 nm gap of its spacing
# table. The global router is given M8 with no capacity (fastroute.tcl) and the detailed router
# M7 as its top layer (route_end.tcl), yet both routes of the ECO round (runs eco-r5 and eco-r6)
# left signal shapes on M8: an M8 gap of a short edge in slice 0's corner of the die, and 99 port
# nets at the die's north and south edges with via pads on M8. So an obstruction over the whole
# die on each of these layers is in place from pin access and global routing to the end of the
# detailed route, and is taken off before the routed database is written, so that it reaches
# neither the database nor the GDS. The power grid's own shapes are fixed and stay.

set ::ctrc_power_layers {M8 M9}

proc block_power_layers {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set made 0
  foreach name $::ctrc_power_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "power_layers: layer $name is not in the technology"
    }
    if {[power_layer_blocks $layer] ne ""} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    incr made
  }
  puts "power_layers: signal routing blocked on $::ctrc_power_layers over the die ($made obstructions made)"
}

# The whole-die obstructions on a layer
proc power_layer_blocks {layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend found $obstruction
    }
  }
  return $found
}

# Take the obstructions off, and stop if a signal net has a wire shape or via on a power layer
proc unblock_power_layers {} {
  set tech [ord::get_db_tech]
  set removed 0
  foreach name $::ctrc_power_layers {
    foreach obstruction [power_layer_blocks [$tech findLayer $name]] {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $::ctrc_power_layers]} {
    error "power_layers: found $removed of [llength $::ctrc_power_layers] whole-die obstructions to take off"
  }
  set nets [signal_nets_on_power_layers]
  if {[llength $nets] > 0} {
    error "power_layers: [llength $nets] signal nets have shapes on $::ctrc_power_layers, for example [lrange $nets 0 4]"
  }
  puts "power_layers: obstructions taken off; no signal net has a shape on $::ctrc_power_layers"
}

# The signal nets whose routed wires have a wire, a via or a via's pad on a power layer, read
# from each wire's encoding
proc signal_nets_on_power_layers {} {
  set found {}
  set pattern "^([join $::ctrc_power_layers |])\$"
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
      set layers {}
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        lappend layers [[[$decoder getVia] getTopLayer] getName]
      }
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
      if {[llength [lsearch -all -inline -regexp $layers $pattern]] > 0} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

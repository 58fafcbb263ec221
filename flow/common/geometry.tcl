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

# ECO round on a routed database

# Load the routed level with sign-off's parasitics, one SPEF for each corner of the flow
proc eco_load {database spefs sdc} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $sdc
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]

  # Time the asynchronous resets' recovery and removal as sign-off does, so that hold repair sees
  # the removal checks too
  sta::set_recovery_removal_checks_enabled 1
}

# A master's footprint: its size and the shapes of its pins and routing obstructions. The kit's
# threshold voltage variants of a cell share one footprint, so a swap between them leaves every
# wire valid.
proc eco_footprint {master} {
  set key [$master getName]
  if {[info exists ::eco_footprints($key)]} {
    return $::eco_footprints($key)
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  # Obstructions on the routing and cut layers only: the variants differ in their implant layer
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set ::eco_footprints($key) $shapes
  return $shapes
}

# The nets that the round changes have no parasitics until sign-off extracts them, and the
# resizer times them with wire load models (EST-0027), which the kit's Liberty does not define,
# so they read no wire. Every other net keeps its extracted parasitics. Estimating the changed
# nets from global routes failed on a routed top loaded from its database: with the parasitics
# source set to detailed routing, insert_buffer stopped in the detailed placer (SIGFPE in
# pointOffMacro) and repair_design found no global route for a net it buffered (RSZ-0074).

# Apply the edits between incremental global routes, legalise and destroy the wires of every
# net whose pins moved or changed shape, so that the detailed route rebuilds them (eco_detail).
proc eco_edit {edits} {
  remove_fillers
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  uplevel #0 $edits

  # Lock every cell that keeps its place and footprint, so that legalisation moves only new
  # cells and cells that changed size. Unlocked, it moved the top's cells by 21,353 um in all to
  # fit 732 hold buffers, and the detailed route then rerouted the whole top (top-e1). A swap
  # between threshold voltage variants keeps the footprint, so it is locked as well: locked by
  # master name alone, 541 such swaps were moved up to 123.6 um (top-e2).
  set locked {}
  set swapped 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[$inst getMaster] ne $master} {
      if {[eco_footprint [$inst getMaster]] ne [eco_footprint $master]} continue
      incr swapped
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: $added new cells, $swapped swaps within a footprint, [llength $locked] cells locked"
  # A level that keeps its cells to a region moves the new ones into it first (the top's strip)
  if {[info exists ::env(CTRC_BEFORE_LEGALISE)]} {
    source $::env(CTRC_BEFORE_LEGALISE)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets on a new cell, or on a cell that moved, turned or changed footprint, are routed again
  set touched [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient
      if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient
          && [eco_footprint [$inst getMaster]] eq [eco_footprint $master]} continue
      incr moved
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: $moved cells moved or changed footprint, [dict size $touched] nets to route again"
}

# Route the destroyed nets, then fill
proc eco_detail {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

proc eco_route {edits} {
  eco_edit $edits
  eco_detail
}

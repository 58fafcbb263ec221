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

# While the level is routed, the nets that the round changes have no parasitics until sign-off
# extracts them, and the resizer times them with wire load models (EST-0027), which the kit's
# Liberty does not define, so they read no wire. Every other net keeps its extracted parasitics.
# The slice's round still edits so; the top's times its changes on the placement estimate
# (eco_time_changes_on_placement). Estimating the changed
# nets from global routes failed on a routed top loaded from its database: with the parasitics
# source set to detailed routing, insert_buffer stopped in the detailed placer (SIGFPE in
# pointOffMacro) and repair_design found no global route for a net it buffered (RSZ-0074).

# Time the nets that the round changes on the placement estimate. The detailed route that follows
# the edits routes every net again from the guides (eco_detail), so every signal wire is removed
# here, before the edits: the repair commands force the detailed routing source, which leaves a
# changed net without parasitics, only while the level is routed. With the placement source, a
# net that an edit changes is estimated from its Steiner tree, and every other net keeps the
# parasitics of the extraction. On eco-r4, whose edits were timed without wire, a hold buffer put
# beside its loads on a memory fill input left the port's 150 um wire to a cell of less drive,
# and sign-off read 1,072 ps of slew there (run top-s13q). The incremental global route does not
# serve with this source: repair_timing stopped in it on a resized cell's pin (GRT-0703, trial
# eco-t3), so the edits run without it and the route step routes the level globally again.
proc eco_time_changes_on_placement {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  if {[design_is_routed]} {
    error "eco: the level still reads as routed with its signal wires removed"
  }
  est::set_parasitics_src placement
  puts "eco: wires of $removed nets removed; changed nets are timed on the placement estimate"
}

# Apply the edits between incremental global routes (or, without them, leave the global route to
# the route step), legalise and destroy the wires of every
# net whose pins moved or changed shape, so that the detailed route rebuilds them (eco_detail).
proc eco_edit {edits {incremental 1}} {
  remove_fillers
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  if {$incremental} {
    global_route -start_incremental
  }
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
  # Nets in a violation that the detailed route left (its report, when the level names one) are
  # routed again as well, so that the repair searches a new path for them
  set reported 0
  if {[info exists ::env(CTRC_ECO_DRC_REPORT)]} {
    set fh [open $::env(CTRC_ECO_DRC_REPORT)]
    foreach line [split [read $fh] "\n"] {
      if {![regexp {^\s*srcs:} $line]} continue
      foreach src [lrange [split [string trim $line]] 1 end] {
        if {![string match net:* $src]} continue
        set net [$block findNet [string range $src 4 end]]
        if {$net eq "NULL"} {
          error "eco: net $src of the route's violation report is not in the database"
        }
        dict set touched [$net getName] $net
        incr reported
      }
    }
    close $fh
  }
  puts "eco: $reported nets named in the route's violation report"
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$incremental} {
    global_route -end_incremental
  }
  puts "eco: $moved cells moved or changed footprint, [dict size $touched] nets to route again"
}

# Route the edited level in full, then fill. Its arguments are the route stage's. The router
# routes every net again in any case (drt-t1), and wires left in the database only stand in its
# way: with the unchanged nets' wires kept, the first iteration of the top's route stood at
# 904,811 violations a fifth of the way through (eco-r3, against 3,927 in the route stage of
# top-r7), so every signal wire is removed first and the route starts from the guides alone.
proc eco_detail {arguments} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: wires of $removed nets removed before the detailed route"
  detailed_route {*}$arguments
  if {![design_is_routed]} {
    error "eco: the detailed route left nets unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Edit, save the edited database, and route it in full (the slice's round)
proc eco_route {edits} {
  eco_edit $edits
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_edit.odb
  eco_detail [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
}

# Extract the routed level with the kit's extraction rules and its via resistances, write the
# parasitics to a SPEF and time every corner of the flow with them. The tech's own via
# resistances are put back afterwards, so that the database is unchanged.
proc eco_extract {spef corners} {
  set tech [ord::get_db_tech]
  set saved {}
  set fh [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $fh] "\n"] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "eco: via layer $name of the kit's RC file is not in the tech"
    }
    lappend saved $layer [$layer getResistance]
    $layer setResistance [expr {$kohm * 1000.0}]
  }
  close $fh
  if {![llength $saved]} {
    error "eco: no via resistance in the kit's RC file"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {layer ohms} $saved {
    $layer setResistance $ohms
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

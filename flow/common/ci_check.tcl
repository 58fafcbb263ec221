# Landing checks on a placed level

set level $::env(DESIGN_NAME)
set stage $::env(CTRC_STAGE)
set failures {}

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Read the mode's constraints, which must name only what exists and leave no endpoint open
set mode $::env(CTRC_MODE)
sta::redirect_string_begin
set status [catch {read_sdc $::env(CTRC_ROOT)/constraints/$level/$mode.sdc} message]
set text [sta::redirect_string_end]
if {$status} {
  lappend failures "$mode: reading the constraints failed: $message"
}
foreach line [split $text "\n"] {
  if {[string match "*not found*" $line]} {
    lappend failures "$mode: a constraint matches nothing: [string trim $line]"
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set text [sta::redirect_string_end]

# A scan input waits for the chains, which are stitched after global placement, so an open one
# is counted but not failed. A scan input with a driver would have an arrival and not be listed.
# Every other unconstrained endpoint fails.
set listing 0
set open_inputs 0
set unconstrained {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[string match "Warning:*unconstrained endpoint*" $line]} {
    set listing 1
  } elseif {[string match "Warning:*" $line]} {
    set listing 0
    lappend failures "$mode: $line"
  } elseif {$listing && $line ne ""} {
    if {[string match */SI $line]} {
      incr open_inputs
    } else {
      lappend unconstrained $line
    }
  }
}
if {[llength $unconstrained]} {
  lappend failures "$mode: [llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
}
puts "check: $level $mode has $open_inputs open scan inputs, stitched later"
puts "check: $level $mode constraints read"

# Check every macro: placed and fixed, inside the core, clear of the others
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [$block getCoreArea]
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check every supply pin and both supply nets
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  lappend failures "[expr {$open - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}
puts "check: supply pins and grids checked"

foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  error "check: $level $mode failed [llength $failures] checks"
}
puts "check: $level $mode passed"

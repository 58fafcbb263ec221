# Clock arrivals and slews of one level, mode and corner

source [file join [file dirname [info script]] read_corner.tcl]
set level $::env(CLOCK_LEVEL)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
puts "clock: $level, mode $mode, corner $corner"

# Load the corner's views and the final database
set macro_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$level eq "ctrc_slice"} {
  set macro_libraries [lmap name {fakeram7_64x28 fakeram_256x64 fakeram_256x128} {string cat $macro_folder/$name.lib}]
} else {
  set macro_libraries [list $macro_folder/fakeregfile_128x64.lib $::env(SLICE_VIEWS)/ctrc_slice_$corner.lib]
}
suppress_msg 1212
read_corner_libraries $corner $macro_libraries
read_db $::env(CLOCK_ODB)
if {$parasitics eq "placement"} {
  puts "clock: parasitics estimated from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_corner_spef [corner_spef $parasitics $corner]
}

# Record the clock-path slew limits that the constraints set
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach clock [lindex $args end] {
      if {[catch {get_name $clock} name]} {
        set name $clock
      }
      if {![dict exists $::clock_slew_limits $name] || $value < [dict get $::clock_slew_limits $name]} {
        dict set ::clock_slew_limits $name $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Drive the clock port with the slew that the top delivers, when given, in place of the
# constraints' driving cell. The slice's insertion delay then counts from its own pin.
set source_slew [expr {[info exists ::env(CLOCK_SOURCE_SLEW)] ? $::env(CLOCK_SOURCE_SLEW) : ""}]
if {$source_slew ne ""} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports [lindex $args end]
    set kept [lmap port $ports {expr {[get_name $port] eq "core_clk" ? [continue] : $port}}]
    uplevel 1 [list sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept]
  }
}

# Apply the mode's constraints with the tree built
set ::clock_tree_built 1
set here [pwd]
cd $::env(CTRC_ROOT)
source constraints/$level/$mode.sdc
cd $here
if {$source_slew ne ""} {
  set_input_transition $source_slew [get_ports core_clk]
  puts "clock: core_clk port driven with a slew of $source_slew ps"
}

# Leave scan_en free in shift. The timer passes no clock through a clock gate whose SE is held at
# 1, and the gate's clock arc is the same whatever SE is, so the free enable times the same tree.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "clock: shift timed with scan_en free, on the same tree"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Find the hardened blocks' clock pins
set block_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ctrc_slice"} {
    lappend block_pins [get_pins [$inst getName]/core_clk]
  }
}

# Report sink arrivals, midway between early and late, with the blocks' pins apart
set latencies [::clock_arrival::latencies]
foreach clock [dict keys $latencies] {
  set arrivals {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {$pin in $block_pins} continue
    lappend arrivals [list [expr {1e12 * [lindex [dict values $corners] 0]}] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  if {![llength $arrivals]} continue
  puts [format "clock: sinks %s %d %.2f %s %.2f %s" $clock [llength $arrivals] \
    {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
}
foreach pin $block_pins {
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    puts [format "clock: block %s %s %.2f %.2f" $clock [get_full_name $pin] \
      [expr {1e12 * [lindex [dict values $corners] 0]}] [get_property $pin slew_max]]
  }
}

# Report the worst slew on the clock network of each clock, with its limit
dict for {clock limit} $clock_slew_limits {
  puts "clock: slew_limit $clock $limit"
}
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set limit [expr {[dict exists $clock_slew_limits $name] ? [dict get $clock_slew_limits $name] : "none"}]
    lassign [expr {[dict exists $worst $name] ? [dict get $worst $name] : {-1 {} 0 0}}] top top_pin over count
    incr count
    if {$limit ne "none" && $slew > $limit} {
      incr over
    }
    if {$slew > $top} {
      set top $slew
      set top_pin [get_full_name $pin]
    }
    dict set worst $name [list $top $top_pin $over $count]
  }
}
dict for {clock entry} $worst {
  lassign $entry top top_pin over count
  set limit [expr {[dict exists $clock_slew_limits $clock] ? [dict get $clock_slew_limits $clock] : "none"}]
  puts [format "clock: slew %s %s %.2f %s %d %d" $clock $limit $top $top_pin $over $count]
}
puts "clock: done"

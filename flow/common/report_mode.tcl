# Placed timing and size of one mode

set level $::env(DESIGN_NAME)
set mode $::env(CTRC_MODE)
set stage $::env(CTRC_STAGE)
set report_dir $::env(REPORTS_DIR)/modes
file mkdir $report_dir

# Load the slow corner and the mode's constraints
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(CTRC_ROOT)/constraints/$level/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report setup at the slow corner
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set line [format "%s %s %s slow: setup WNS %.1f ps, TNS %.1f ps" $level $stage $mode $setup_wns $setup_tns]
puts "report: $line"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/${stage}_${mode}_setup.rpt
set channel [open $report_dir/${stage}_${mode}.txt w]
puts $channel $line

# Count cells, thresholds, scan flops and area once, in the functional mode
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set scan 0
  set plain 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    set name [$master getName]
    if {[string match FILL* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match SDF* $name]} { incr scan }
    if {[string match DFF* $name]} { incr plain }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set lines [list \
    [format "cells %d, SLVT %d (%.1f%%), scan flops %d, plain flops %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $scan $plain] \
    [format "cell area %.0f um2, macro area %.0f um2, utilisation %.1f%%" $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    [format "die %.3f x %.3f um, core %.3f x %.3f um" \
      [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]]
  foreach text $lines {
    puts "report: $level $stage $text"
    puts $channel $text
  }
}
close $channel

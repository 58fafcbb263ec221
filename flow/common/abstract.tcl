# Block abstract for one corner

set level $::env(DESIGN_NAME)
set corner $::env(CTRC_CORNER)
set stage [expr {[info exists ::env(CTRC_STAGE)] ? $::env(CTRC_STAGE) : "3_place"}]
set out_dir $::env(CTRC_WORK)/$level/abstract
if {[info exists ::env(CTRC_ABSTRACT_DIR)]} {
  set out_dir $::env(CTRC_ABSTRACT_DIR)
}
file mkdir $out_dir

# Load this corner alone, because a view written with several corners loaded takes the slow
# clock-to-output at the fast corner too
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(CTRC_ROOT)/flow/$level/views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Time a routed level on its extracted parasitics, an earlier one on estimates
set spef $::env(RESULTS_DIR)/$stage.spef
if {[string index $stage 0] >= 6 && [file exists $spef]} {
  read_spef $spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# Write the timing view, and the LEF once with the slow view
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
puts "abstract: $level $corner view from $stage in $out_dir"

# Top ECO round, edit step: the routed top is extracted as the kit's rules give, its signal wires
# are removed, and it is repaired on those parasitics with the nets that the repair changes on the
# placement estimate (eco_edits.tcl), then saved for the global and detailed route of
# eco_route.tcl

source $::env(FLOW_DIR_COMMON)/eco_round.tcl
source $::env(FLOW_DIR_BLOCK)/clock_balance.tcl
source $::env(FLOW_DIR_BLOCK)/eco_edits.tcl

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CTRC_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CTRC_ECO_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
# Time the asynchronous resets' recovery and removal as sign-off does, so that hold repair sees
# the removal checks too
sta::set_recovery_removal_checks_enabled 1

eco_extract $::env(RESULTS_DIR)/6_0_eco_start.spef {slow fast}
puts "eco: timing of the routed top on its extracted parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns

eco_time_changes_on_placement
eco_edit top_eco_edits 0
puts "eco: timing after the edits, the changed nets on the placement estimate"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_edit.odb

# Slice ECO

source $::env(FLOW_DIR_COMMON)/eco_round.tcl

# Repair the timing that sign-off reports on the routed slice and route the changes
eco_load $::env(RESULTS_DIR)/6_final.odb $::env(CTRC_SPEF_DIR) $::env(FLOW_DIR_BLOCK)/flow.sdc
eco_route {
  repair_timing_helper
}
orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb

# Slice ECO

source $::env(FLOW_DIR_COMMON)/eco_round.tcl

# Load the routed slice with the parasitics that sign-off extracted at its slow and fast corners
set spef_dir $::env(CTRC_SPEF_DIR)
eco_load $::env(CTRC_ECO_START) [dict create slow $spef_dir/SS.spef fast $spef_dir/FF.spef] $::env(FLOW_DIR_BLOCK)/flow.sdc
report_worst_slack -min

# Repair slew, where a delay cell drives a long wire, and hold, and route the changes. The
# hold margin covers the few picoseconds by which flat timing reads hold inside a block worse
# than the block alone.
eco_route {
  repair_design
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(CTRC_ECO_HOLD_MARGIN) -verbose
}
report_worst_slack -min
report_worst_slack -max

# Hand the database to the final report and GDS of the eco variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Top ECO round, route step: the detailed route of the edited top, with the route stage's
# arguments, then fill
#
# The detailed router of the kit's flow routes every net again in each call, from the guides that
# the database keeps: loaded from a database it did so with the other nets' wires kept and with
# them marked fixed (runs eco-r1 and eco-r2), and a second call in the route stage's own session
# did so too (a trial on the flow's stock example design). So the round's route is a whole
# global and detailed route of the edited level.

source $::env(FLOW_DIR_COMMON)/eco_round.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_edit.odb
read_sdc $::env(CTRC_ECO_SDC)
# The edit step times its changes on the placement estimate and leaves the global route to this
# step: the whole level is routed globally again with the global route stage's arguments
# (the layers as the floorplan stage sets them, pin access first as in the global route stage)
# Signal routing is kept off M8 and M9 from pin access to the end of the detailed route, as in the
# global and detailed route stages (power_layers.tcl)
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR_BLOCK)/power_layers.tcl
block_power_layers
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
# Give the detailed router M7 as its top layer again, as the global route stage does
# (route_end.tcl)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
eco_detail [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
unblock_power_layers
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

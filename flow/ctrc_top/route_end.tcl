# Top repair after global routing

# Repair slew and capacitance on the global routes, and route the changed nets again. Timing is
# repaired after detailed routing, on extracted parasitics (the ECO stage), and not here: on two
# trees the estimate from global routes read setup about 230 ps worse than placement parasitics
# at the same endpoints, and setup repair against it ran for over an hour and ended worse than it
# began (-229 ps before, -293 ps after, top-g7). Unbounded, hold repair went on for over half an
# hour at 8 s an iteration without moving its total (top-g6).

# Estimate each layer's wires with the resistance and capacitance per um that sign-off's extraction
# gave the top's routed nets (run top-s8, a fit over 2,676 nets). The platform's values are 6 to
# 22% lower, and the long port wires over the south slices, which lie beside dense M7 and over the
# slices' M6, read up to twice the estimated slew once extracted (output1936/Y, 286 ps estimated
# after placement, 526 ps extracted).
foreach {layer resistance capacitance} {M2 4.85e-2 1.98e-1 M3 3.95e-2 1.56e-1 M4 2.27e-2 2.01e-1 M5 2.00e-2 1.69e-1 M6 1.35e-2 2.10e-1 M7 1.30e-2 1.90e-1} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -global_routing

# The worst path on the global routes, with its clock paths, for the log
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1
global_route -start_incremental

# Repair the clock nets again on their global routes, to a lower slew than the tree's, since the
# routed tree of top-r4 read up to 96 ps at the typical corner against 60 ps where its estimate
# after placement was under 65 ps at the slow corner. Nothing is estimated again inside the
# incremental route, where new nets have no routes yet (EST-0104).
source $::env(FLOW_DIR_BLOCK)/clock_balance.tcl
repair_clock_slew $::env(CTRC_ROUTE_CLOCK_SLEW)

# Repair slew and capacitance with a margin, which the extracted wires take up
repair_design -slew_margin $::env(CTRC_ROUTE_SLEW_MARGIN) -cap_margin $::env(CTRC_ROUTE_CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Give the detailed router M7 as its top layer again, which the global router's M8 replaced
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

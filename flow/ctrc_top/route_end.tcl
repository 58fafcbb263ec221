# Top repair after global routing

# Repair setup and hold on the global routes, each in a bounded number of iterations and hold
# with a bounded share of buffers, and route the changed nets again. This stands in for the
# flow's own repair, whose hold step has no bound. Unbounded, setup repair ran 55 minutes and
# hold repair went on for over half an hour at 8 s an iteration without moving its total.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(CTRC_PLACE_REPAIR_PASSES) \
  -max_iterations $::env(CTRC_ROUTE_REPAIR_ITERATIONS) -verbose
catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(CTRC_HOLD_BUFFER_PERCENT) \
  -max_iterations $::env(CTRC_ROUTE_REPAIR_ITERATIONS) -verbose} hold_result
puts "hold repair: $hold_result"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Give the detailed router M7 as its top layer again, which the global router's M8 replaced
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

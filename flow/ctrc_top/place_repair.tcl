# Top placement timing repair

# Lift the dont-use on scan flops, which the platform sets for synthesis, so repair can size them
unset_dont_use [get_lib_cells */SDFH*]

# Repair setup for a bounded number of passes, then legalise again inside the strip
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(CTRC_PLACE_REPAIR_PASSES) -verbose
source $::env(CTRC_BEFORE_LEGALISE)
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supply pins of the added buffers
global_connect

# Report the repaired slack
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Placement timing repair

# Lift the dont-use on scan flops, which the platform sets for synthesis, so repair can size them
unset_dont_use [get_lib_cells */SDFH*]

# Repair setup on the legal placement, then legalise the moved and resized cells again
estimate_parasitics -placement
if {![info exists ::env(CTRC_PLACE_REPAIR)] || $::env(CTRC_PLACE_REPAIR)} {
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
  if {[info exists ::env(CTRC_BEFORE_LEGALISE)]} {
    source $::env(CTRC_BEFORE_LEGALISE)
  }
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}

# Connect the supply pins of the added buffers
global_connect

# Report the repaired slack
estimate_parasitics -placement
report_worst_slack -max
report_tns

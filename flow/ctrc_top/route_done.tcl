# Top detailed route, after the router and its antenna repair: take the obstructions on M8 and M9
# off before the routed database is written, and stop if a signal net reached either layer
# (power_layers.tcl)

source $::env(FLOW_DIR_BLOCK)/power_layers.tcl
unblock_power_layers

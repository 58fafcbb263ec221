# Top global routing setup

# Set the router's layers and adjustments here, since the floorplan's copy in the database may
# be older than the settings
source $::env(FASTROUTE_TCL)

# Give the mirrored slices' M3 pins tracks of their own
source $::env(FLOW_DIR_BLOCK)/tracks.tcl

# Top global routing setup

# Set the router's layers and adjustments here, since the floorplan's copy in the database may
# be older than the settings
source $::env(FASTROUTE_TCL)

# Give the mirrored slices' M3 pins tracks of their own
source $::env(FLOW_DIR_BLOCK)/tracks.tcl

# Estimate each layer's wires with the resistance and capacitance per um that sign-off's extraction
# gave the top's routed nets (run top-s8, fitted over 2,676 nets by scripts/wire_rc_fit.tcl and
# scripts/wire_rc_fit.py). M7 takes 0.19 fF/um, the median of the long M7 nets, above the fit's
# 0.179. The platform's values are 6 to 22% lower, and the long port wires over the south slices,
# which lie beside dense M7 and over the slices' M6, read up to twice the estimated slew once
# extracted (output1936/Y, 286 ps estimated after placement, 526 ps extracted). They are set here, before the flow's first estimate on the
# global routes: set in the repair hook after it, the incremental route there stopped with
# EST-0104 (twice, on the top of top-g13).
foreach {layer resistance capacitance} {M2 4.85e-2 1.98e-1 M3 3.95e-2 1.56e-1 M4 2.27e-2 2.01e-1 M5 2.00e-2 1.69e-1 M6 1.35e-2 2.10e-1 M7 1.30e-2 1.90e-1} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Hold every pin to the signal slew limit of sign-off's electrical check, 320 ps, the slices'
# input pins too, which their timing views leave without a limit. Without it the repair after
# global route left the fill data at up to 1.18 ns at slice 0's pins on top-g13's global routes,
# and flat timing read -404.8 ps from those wires into slice 0's SRAMs on top-r5 (own-top-r5).
# The limit goes into the stage's SDC and so holds in the stages after it.
set_max_transition 320 [current_design]

# Keep signal routing off M8 and M9 from pin access on, which the flow runs next
# (power_layers.tcl); the route stage takes the obstructions off (route_done.tcl)
source $::env(FLOW_DIR_BLOCK)/power_layers.tcl
block_power_layers

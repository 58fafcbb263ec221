# Slice constraints for the flow

# Leave scan enable free so that one set of constraints times every mode.
set mode flow
source $::env(CTRC_ROOT)/constraints/ctrc_slice/common.sdc

# Repair data slew to 250 ps, below the library's 320 ps. Extraction reads long wires slower
# than the flow's estimates, and a weak hold delay cell on such a wire ended 13 ps over the
# limit at the slow corner.
set_max_transition 250 [current_design]

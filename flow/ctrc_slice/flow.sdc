# Slice constraints for the flow

# Leave scan enable free so that one set of constraints times every mode.
set mode flow
source $::env(CTRC_ROOT)/constraints/ctrc_slice/common.sdc

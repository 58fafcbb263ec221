# Top constraints for the flow

# Leave test mode and scan enable free so that one set of constraints times every mode.
set mode flow
source $::env(CTRC_ROOT)/constraints/ctrc_top/common.sdc

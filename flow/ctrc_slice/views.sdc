# Slice constraints for the timing views

set mode views
source $::env(CTRC_ROOT)/constraints/ctrc_slice/common.sdc

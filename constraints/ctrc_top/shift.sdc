# Top constraints, shift mode

set mode shift
source [file join [file dirname [info script]] common.sdc]

# Top constraints, func mode

set mode func
source [file join [file dirname [info script]] common.sdc]

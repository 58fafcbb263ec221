# Top constraints, capture mode

set mode capture
source [file join [file dirname [info script]] common.sdc]

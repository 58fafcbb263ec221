# Top constraints, bist mode

set mode bist
source [file join [file dirname [info script]] common.sdc]

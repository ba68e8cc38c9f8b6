source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] .. common route_eco.tcl]

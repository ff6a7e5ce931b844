set ECO_CORNER fast
source [file join [file dirname [info script]] eco.tcl]

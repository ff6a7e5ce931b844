# the 1 GHz grade as release 1.3 released it, without A0's spare cells
source [file join [file dirname [info script]] grade_1ghz.tcl]
set SPARE_CELLS 0

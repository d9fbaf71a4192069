source [file join [file dirname [info script]] corners.tcl]
report_corners 5_1_grt

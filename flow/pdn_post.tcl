source [file join [file dirname [info script]] feed_points.tcl]
source [file join [file dirname [info script]] spares.tcl]

source [file join [file dirname [info script]] feeds.tcl]
source [file join [file dirname [info script]] stimulus.tcl]
source [file join [file dirname [info script]] regions.tcl]

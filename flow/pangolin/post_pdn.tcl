source [file join [file dirname [info script]] feeds.tcl]
source [file join [file dirname [info script]] stimulus.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]

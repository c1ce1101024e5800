set rate half
source [file join [file dirname [info script]] common.tcl]

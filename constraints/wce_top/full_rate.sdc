set rate full
source [file join [file dirname [info script]] common.tcl]

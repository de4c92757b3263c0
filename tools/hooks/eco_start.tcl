source [file join [file dirname [info script]] settings.tcl]

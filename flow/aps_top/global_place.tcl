source [file join [file dirname [info script]] .. common stitch.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

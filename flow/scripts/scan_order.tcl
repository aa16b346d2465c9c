set scan_after_tree 1
source [file join [file dirname [info script]] scan_stitch.tcl]

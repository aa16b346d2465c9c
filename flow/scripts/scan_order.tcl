set scan_after_tree 1
set scan_leaf_span 20.0          ;# um, half perimeter of a leaf kept together in a chain
source [file join [file dirname [info script]] scan_stitch.tcl]

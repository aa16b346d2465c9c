# THRESHOLD SWAPS ON THE DATABASE OF ECO_FIX
# The same swaps as eco_vt, on the wires of eco_fix_route.
set vt_stage eco_fix_vt
set vt_input 11_5_eco_fix_route
set vt_spef eco_fix.spef
set vt_output 11_6_eco_fix_vt
source [file join [file dirname [info script]] eco_vt.tcl]

# DETAILED ROUTE OF THE DATABASE OF ECO_FIX
# As eco_route, from the guides of eco_fix_grt.
set route_stage eco_fix_route
set route_input 11_5_eco_fix_grt
set route_output 11_5_eco_fix_route
set route_spef eco_fix.spef
source [file join [file dirname [info script]] eco_route.tcl]

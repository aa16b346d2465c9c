# GLOBAL ROUTE OF THE DATABASE OF ECO_FIX
# As eco_grt: every signal wire cleared, a new global route, the guides kept.
# The shift repair that eco_fix_shift made here before the route did not
# hold through it (runs/eco-6.rst); it now runs in the ECO rounds of
# eco_fix_route, on that route's extraction.
set grt_stage eco_fix_grt
set grt_input 11_5_eco_fix
set grt_output 11_5_eco_fix_grt
source [file join [file dirname [info script]] eco_grt.tcl]

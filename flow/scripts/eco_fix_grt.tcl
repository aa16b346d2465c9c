# GLOBAL ROUTE OF THE DATABASE OF ECO_FIX AND ECO_FIX_SHIFT
# As eco_grt: every signal wire cleared, a new global route, the guides kept.
set grt_stage eco_fix_grt
set grt_input 11_5_eco_fix_shift
set grt_output 11_5_eco_fix_grt
source [file join [file dirname [info script]] eco_grt.tcl]

# ECO ROUND, FUNCTIONAL MODE
# eco_fix on the route session's database and its own extraction
# (eco_round.tcl). The route after it is incremental and keeps the other
# wires, so the hold margin is the one that the last route left standing
# against sign-off.
set fix_stage eco_round_fix
set fix_input route
set fix_spef $::env(PNR_DIR)/logs/route.spef
set fix_output fix
set fix_hold_margin 8                 ;# ps
set fix_si_cells 1
set fix_prefix [file tail $::env(PNR_DIR)]_fix
source [file join [file dirname [info script]] eco_fix.tcl]

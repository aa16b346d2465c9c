# ECO ROUND, SHIFT MODE
# eco_fix_shift on eco_round_fix's database with the route's extraction
# (the cells that eco_round_fix added count their pins only). The scan
# links across clock nets keep a margin of their own, smaller than before
# a full route, since the route after this one keeps the other wires.
# The state of the database is then written for the route session.
set shift_stage eco_round_shift
set shift_input fix
set shift_spef $::env(PNR_DIR)/logs/route.spef
set shift_output shift
set shift_hold_margin 8               ;# ps, every hold check
set link_margin 20                    ;# ps, scan links across clock nets
set shift_test_tap 1
set link_prefix [file tail $::env(PNR_DIR)]_link
source [file join [file dirname [info script]] eco_fix_shift.tcl]
source [file join [file dirname [info script]] eco_state.tcl]
eco_write_state $pnr_dir/logs/state.tsv
puts "eco_round_shift: state of [llength [[ord::get_db_block] getInsts]] cells written"

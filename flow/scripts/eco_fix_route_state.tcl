# SHIFT REPAIR AND STATE OF ECO_FIX'S DATABASE, FOR ECO_FIX_ROUTE
# eco_fix_shift (hold under the shift constraints, scan links across clock
# nets) on eco_fix's database and eco_route's extraction, with the margins
# of an ECO round (eco_round_shift.tcl), since eco_fix_route keeps the
# other wires; then the state of the result (eco_state.tcl) for the route
# sessions of eco_fix_route.
set shift_stage eco_fix_shift
set shift_input 11_5_eco_fix
set shift_spef $::env(PNR_DIR)/logs/eco_after.spef
set shift_output 11_5_eco_fix_shift
set shift_hold_margin 8               ;# ps, every hold check
set link_margin 20                    ;# ps, scan links across clock nets
set shift_test_tap 1
set link_prefix eco_fix_link
source [file join [file dirname [info script]] eco_fix_shift.tcl]
source [file join [file dirname [info script]] eco_state.tcl]
eco_write_state $::env(ECO_FIX_ROUTE_DIR)/state.tsv
puts "eco_fix_route_state: state of [llength [[ord::get_db_block] getInsts]] cells written"

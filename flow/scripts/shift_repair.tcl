source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# HOLD IN SHIFT
# The shift paths run from each flop's output to the next scan input, and
# sign-off times them in the shift mode alone. They are repaired here under
# that mode's constraints, at FF with SS loaded. The buffers go in front of
# the scan inputs, which no functional path reaches.
set ::clock_tree_built 1
read_stage_corners 9_1_func_repair $::env(SHIFT_SDC)

# The timer passes no edge through a clock gate whose SE is held at 1, so
# the registers behind the gates would go untimed. scan_en is left free
# here, which times them and the functional paths as well.
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

set before [llength [[ord::get_db_block] getInsts]]
estimate_parasitics -placement
puts [format "shift_repair: shift hold %.0f ps before repair" [sta::worst_slack -min]]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
detailed_placement
estimate_parasitics -placement
puts [format "shift_repair: shift hold %.0f ps, setup %.0f ps, %d buffers added" \
  [sta::worst_slack -min] [sta::worst_slack -max] [expr {[llength [[ord::get_db_block] getInsts]] - $before}]]

# The functional figures after these buffers are read at global route,
# since the port budgets of the two modes can't be swapped in one session.
write_stage 9_2_shift_repair

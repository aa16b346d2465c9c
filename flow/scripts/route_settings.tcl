# REPAIR AFTER THE TREE
set port_buffer_cell BUFx4_ASAP7_75t_L
set setup_margin 5                    ;# ps
set hold_margin 5                     ;# ps
set hold_buffer_percent 20
set functional_hold_repair 1
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# GLOBAL ROUTE
# M2 and M3 carry the most in the dense logic and the buffer channel, and
# M6 and M7 are nearly empty, so part of the load moves up.
set routing_layer_adjustments {M2 0.5 M3 0.35 M6 0.1 M7 0.1}

# ECO AFTER DETAILED ROUTING
# eco-1 repaired hold to +1 ps at this stage with a 3 ps margin and read
# -35 ps after its route, -14 ps after the threshold swaps.
set eco_hold_margin 10                ;# ps
set eco_slew_margin 10                ;# percent

source [file join [file dirname [info script]] views.tcl]

read_stage 6_tapcells

# ROUTING LAYERS
# Signal routing stays on M1 to M7, and the grid owns M8 and M9.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

set_dont_use $dont_use_cells

# BUFFERS
# The synthesis buffers go, so that the timing-driven placer buffers afresh.
# With them left in, the placement took five times as long. The clocking
# unit is built from instantiated cells that the constraints name, so it is
# kept as it is.
set clocking_cells [get_cells u_clocking/*]
set_dont_touch $clocking_cells
remove_buffers
unset_dont_touch $clocking_cells
buffer_ports

# GLOBAL PLACEMENT
global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left 0 \
  -pad_right 0

estimate_parasitics -placement
puts [format "place: worst slack %.0f ps, total negative slack %.0f ps, utilization %.1f%%" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {100 * [rsz::utilization]}]]

write_stage 7_global_place

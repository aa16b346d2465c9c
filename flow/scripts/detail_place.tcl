source [file join [file dirname [info script]] views.tcl]

read_stage 8_scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# SCAN ENABLE TREE
# The stitch leaves scan_en with a load on every flop. repair_design strings
# the buffers of a net this large into a chain (25 levels, 4.7 ns),
# so the net gets a buffer tree of its own first, from its port buffer.
estimate_parasitics -placement
set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets scan_en]]]
if {[llength $port_buffer] != 1} {
  error "detail_place: scan_en has no port buffer of its own"
}
rsz::fully_rebuffer [get_pins -of_objects $port_buffer -filter "direction == output"]

# REPAIR
estimate_parasitics -placement
repair_design

# Setup repair runs with scan_en held low, as sign-off times the functional
# mode; shift runs at 100 MHz and needs no setup repair. The case is lifted
# again, so that later hold repair sees the shift paths.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports scan_en]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
puts [format "detail_place: worst slack %.0f ps, total negative slack %.0f ps, utilization %.1f%%" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {100 * [rsz::utilization]}]]

write_stage place
write_def $pnr_dir/place.def

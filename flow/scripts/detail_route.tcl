source [file join [file dirname [info script]] views.tcl]

read_stage 10_global_route

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The seed is fixed, so that a run at the same thread count repeats exactly.
detailed_route \
  -or_seed 1 \
  -output_drc $pnr_dir/logs/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas

write_stage 11_detail_route

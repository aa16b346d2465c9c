source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_stage_corners 9_cts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $pnr_dir/logs/congestion.rpt \
  -verbose

# ANTENNAS
repair_antennas -ratio_margin $antenna_margin
check_antennas

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
puts [format "global_route: func setup %.0f ps, TNS %.0f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
unset_case_analysis [get_ports scan_en]
puts [format "global_route: hold %.0f ps" [sta::worst_slack -min]]

write_stage 10_global_route

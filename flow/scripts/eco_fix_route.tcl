source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# DETAILED ROUTE OF THE DATABASE OF ECO_FIX, AND THE LAST REPAIRS
# As eco_route, from the guides of eco_fix_grt. Each route of the whole
# block draws the long nets again: on eco-5 and eco-6 the test clock net to
# the clock muxes, the scan enable tree of the count gates and the wires of
# gate clones far from their registers came out longer than on the
# extraction that the repairs before the route had read, and hold failed
# again in both modes (runs/eco-6.rst). So the last repairs are chosen on
# this route's own extraction and routed in this session (eco_round.tcl).
# The full routes of this block reached their stubborn tiles round at
# rounds 11 to 16 (eco-8's at 16, the cap then), and the router stops at 0,
# so a higher cap costs time only where it is stuck (eco_round.tcl).
set eco_route_rounds 24
set eco_rounds 1

set ::clock_tree_built 1
read_stage_corners 11_5_eco_fix_grt
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# For the incremental global routes of the ECO rounds, as eco_grt.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# DETAILED ROUTE
set t0 [clock seconds]
detailed_route \
  -droute_end_iter $eco_route_rounds \
  -or_seed 1 \
  -output_drc $pnr_dir/logs/eco_fix_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
puts "eco_fix_route: full detailed route [expr {[clock seconds] - $t0}] s"
check_antennas

# ECO ROUNDS
source [file join [file dirname [info script]] eco_round.tcl]

# LAST ROUTE
check_antennas
set unrouted [eco_round_unrouted]
if {[llength $unrouted] > 0} {
  error "eco_fix_route: [llength $unrouted] signal nets have no wires, such as [lrange $unrouted 0 4]"
}

# The database is written before extraction, which drops the router's
# patch wires (eco_route).
write_stage 11_5_eco_fix_route

# FIGURES ON THE NEW WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/logs/eco_fix.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/eco_fix.spef
}
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
unset_case_analysis [get_ports scan_en]
puts [format "eco_fix_route: func setup %.0f ps, TNS %.0f ps, hold %.0f ps, hold with scan_en free %.0f ps, %d cells" \
  $setup $tns $hold [sta::worst_slack -min] [llength [$block getInsts]]]

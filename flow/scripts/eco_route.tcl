source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# ECO DETAILED ROUTE
# Every signal net is routed from the guides of eco_grt. At 12 threads the
# router passes 49 GB in its second round, more than the machine's memory,
# and the kernel stops it unless there is swap. Eight threads with four
# malloc arenas saved a tenth of the memory and ran 2.4 times slower.
if {![info exists route_stage]} {
  set route_stage eco_route
  set route_input 11_3_eco_grt
  set route_output 11_3_eco_route
  set route_spef eco_after.spef
}
set ::clock_tree_built 1
read_stage_corners $route_input

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
# The router stops after sixteen rounds. On eco-2 it went from 57,582
# violations to 257 in twelve, and rounds 13 to 16 took 5 to 12 minutes
# each on one thread and left 133 to 136, nearly all in one window of the
# enqueue count array that the ECO had filled with split buffers
# (runs/eco-2.rst). route-3's own route reached 0 in its fourteenth.
set eco_route_rounds 16

detailed_route \
  -droute_end_iter $eco_route_rounds \
  -or_seed 1 \
  -output_drc $pnr_dir/logs/${route_stage}_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas

# ROUTING CHECK
# The detailed router counts no violation on a net that it never routed.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "$route_stage: [llength $unrouted] signal nets have no wires, such as [lrange $unrouted 0 4]"
}

# The database is written before extraction, which drops the router's
# patch wires: written after it, eco-1 had 22,547 M2 minimum-area and
# 8,849 M3 corner-spacing misses at sign-off's router check.
write_stage $route_output

# FIGURES ON THE NEW WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/logs/$route_spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/$route_spef
}
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
unset_case_analysis [get_ports scan_en]
puts [format "$route_stage: func setup %.0f ps, TNS %.0f ps, hold %.0f ps, hold with scan_en free %.0f ps, %d cells" \
  $setup $tns $hold [sta::worst_slack -min] [llength [$block getInsts]]]

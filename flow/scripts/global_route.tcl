source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

set ::clock_tree_built 1
read_stage_corners 9_2_shift_repair

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK NET RULES
# The tree builder gives every tree net that it was handed a double-spacing
# rule, the subtrees behind the clock gates too. The 256 count gates of the
# enqueue have subtrees whose nets cross in one dense area, and with their
# rules global routing overflowed there for 70 rounds. The rules stay on
# the trees of the four clocks.
set freed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {![regexp {clk_(core|half|qtr|ring)} [$net getName]] || [string match *u_* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr freed
  }
}
puts "global_route: rule taken off $freed gated clock nets"

# TIMING-DRIVEN ROUTE
# On the RTL with parked holds the detours of the global route cost about
# 300 ps of setup against placement parasitics on the same database
# (runs/park-1.rst). The router's congestion rounds give the nets of the
# worst tenth of the slacks their preference, so that the detours fall on
# nets with slack to spare. Every global route of this stage does so.
# The slacks that choose them are read in the functional mode, with scan_en
# held low as sign-off holds it, first on placement parasitics.
set critical_nets_percentage 10
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
global_route \
  -critical_nets_percentage $critical_nets_percentage \
  -congestion_iterations 50 \
  -congestion_report_file $pnr_dir/logs/congestion.rpt \
  -verbose
unset_case_analysis [get_ports scan_en]

proc report_route {label} {
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  puts [format "global_route: %s: func setup %.0f ps, TNS %.0f ps, hold %.0f ps, %d cells" \
    $label $setup $tns $hold [llength [[ord::get_db_block] getInsts]]]
}

report_route "before repair"

# REPAIR ON GLOBAL-ROUTE PARASITICS
# In the functional mode, with scan_en held low as sign-off holds it. The
# changed nets are routed again incrementally.
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {$functional_hold_repair} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
  set_dont_use $dont_use_cells
}
unset_case_analysis [get_ports scan_en]
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# The incremental route of the repaired nets stopped with overflow on the
# RTL with parked holds (GRT-0116, runs/park-1.rst), where the first route
# had needed 20 extra rounds. The block is then routed again in full, and
# since that route draws other detours than the one the repair read, setup
# is repaired once more on its own wires. The changed nets of that second
# repair are routed incrementally, and any overflow that is left goes to the
# detailed router; the route reports it.
if {[catch {global_route -end_incremental -critical_nets_percentage $critical_nets_percentage \
              -congestion_report_file $pnr_dir/logs/congestion_incremental.rpt} message]} {
  puts "global_route: the incremental route stopped ($message), routing the block again"
  estimate_parasitics -placement
  global_route \
    -critical_nets_percentage $critical_nets_percentage \
    -congestion_iterations 50 \
    -congestion_report_file $pnr_dir/logs/congestion_repaired.rpt \
    -verbose
  report_route "after the second route"

  global_route -start_incremental
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  detailed_placement
  global_route -end_incremental -allow_congestion -critical_nets_percentage $critical_nets_percentage \
    -congestion_report_file $pnr_dir/logs/congestion_second_repair.rpt
}
unset_case_analysis [get_ports scan_en]

report_route "after repair"

# ANTENNAS
repair_antennas -ratio_margin $antenna_margin
check_antennas

write_stage 10_global_route

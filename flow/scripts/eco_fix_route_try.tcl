source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] eco_state.tcl]

# ONE TRY OF ECO_FIX_ROUTE
# eco_route's wires (as eco_vt left them: flavour swaps only) take the
# changes of eco_fix and eco_fix_shift (eco_apply_state); the nets whose pins changed or
# moved, and those of the pins that earlier tries stopped on
# (clear.txt), lose their wires and get guides from one incremental global
# route; the detailed router then routes them among the kept wires.
set route_rounds 32
set route_dir $::env(ECO_FIX_ROUTE_DIR)

set ::clock_tree_built 1
read_stage_corners 11_4_eco_vt
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -start_incremental
set touched [eco_apply_state $route_dir/state.tsv]

# The nets of the pins that earlier tries stopped on. A cell's name may
# hold the separator, so the pin's name is the part after the last one.
set file [open $route_dir/clear.txt]
set stops [split [string trim [read $file]] \n]
close $file
set stop_nets 0
foreach pin $stops {
  if {$pin eq ""} {
    continue
  }
  # The router's message escapes the name's separators and brackets.
  set cut [string last / $pin]
  set name [string range $pin 0 [expr {$cut - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list \\ ""] $name]]
  }
  if {$cut < 0 || $inst eq "NULL"} {
    error "eco_fix_route_try: no cell for the stop pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_fix_route_try: no net on the stop pin $pin"
  }
  lappend touched [[$iterm getNet] getName]
  incr stop_nets
}
set touched [lsort -unique $touched]

set cleared 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
connect_supplies
global_route -end_incremental
puts "eco_fix_route_try: [llength $touched] nets touched ($stop_nets from stop pins), $cleared wires cleared"

set t0 [clock seconds]
detailed_route \
  -droute_end_iter $route_rounds \
  -or_seed 1 \
  -output_drc $route_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
puts "eco_fix_route_try: detailed route [expr {[clock seconds] - $t0}] s"
check_antennas

# ECO ROUNDS IN THIS SESSION: one (eco_fix_route.tcl). The round repairs
# on this route's own extraction and routes its changes in this session,
# where DRT-1231 does not come. eco_round.tcl also gives eco_round_unrouted.
set eco_rounds 1
source [file join [file dirname [info script]] eco_round.tcl]

# The detailed router counts no violation on a net that it never routed.
set unrouted [eco_round_unrouted]
if {[llength $unrouted] > 0} {
  error "eco_fix_route_try: [llength $unrouted] signal nets have no wires, such as [lrange $unrouted 0 4]"
}

# The database is written before extraction, which drops the router's
# patch wires (eco_route).
write_stage 11_5_eco_fix_route
puts "eco_fix_route_try: routed"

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
puts [format "eco_fix_route_try: func setup %.0f ps, TNS %.0f ps, hold %.0f ps, hold with scan_en free %.0f ps, %d cells" \
  $setup $tns $hold [sta::worst_slack -min] [llength [$block getInsts]]]

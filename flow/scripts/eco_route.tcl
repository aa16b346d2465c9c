source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# ECO ROUTING
# Every net that touches a cell added or resized by the two ECO sessions is
# routed again globally. The detailed router then routes every signal net
# from its guide: on top of the old wires it needed 38 GB at a fifth of its
# first round and ran out of memory, where a route from the guides alone
# peaked at 43 GB.
set eco_congestion_rounds 10

set ::clock_tree_built 1
read_stage_corners 11_2_eco

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set master_of {}
set routed [open $pnr_dir/logs/eco_routed_cells.tsv]
while {[gets $routed line] >= 0} {
  lassign [split $line \t] name master
  dict set master_of $name $master
}
close $routed

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $master_of $name] || [dict get $master_of $name] ne [[[$iterm getInst] getMaster] getName]} {
      lappend changed $net
      break
    }
  }
}

# GLOBAL ROUTE
# The router routes again only the nets that change while it is in
# incremental mode, so each changed net is taken off one pin and put back.
# With congestion allowed and a few rounds, it leaves the last overflow
# near the new cells to the detailed router; the first ECO run, without
# those limits, was still in its overflow rounds after 45 minutes.
global_route -start_incremental
foreach net $changed {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
puts "eco_route: [llength $changed] nets to route again"
global_route -end_incremental -allow_congestion -congestion_iterations $eco_congestion_rounds \
  -congestion_report_file $pnr_dir/logs/congestion_eco.rpt
puts "eco_route: global route done"

# DETAILED ROUTE
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_route: wires of $cleared nets cleared"
detailed_route \
  -or_seed 1 \
  -output_drc $pnr_dir/logs/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas

# FIGURES ON THE NEW WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/logs/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/eco_after.spef
}
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
unset_case_analysis [get_ports scan_en]
puts [format "eco_route: func setup %.0f ps, TNS %.0f ps, hold %.0f ps, hold with scan_en free %.0f ps, %d cells" \
  $setup $tns $hold [sta::worst_slack -min] [llength [$block getInsts]]]

write_stage 11_3_eco_route

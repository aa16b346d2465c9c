source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

set ::clock_tree_built 1
read_stage_corners 11_detail_route

set block [ord::get_db_block]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# The routed wires are extracted with the platform's rules, and both corners
# read the same SPEF, since ASAP7 has one rule set.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/logs/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/eco_before.spef
}

proc report_eco {label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  set shift_hold [sta::worst_slack -min]
  puts [format "eco: %s: func setup %.0f ps, TNS %.0f ps, hold %.0f ps, hold with scan_en free %.0f ps, %d cells" \
    $label $setup $tns $hold $shift_hold [llength [[ord::get_db_block] getInsts]]]
}

report_eco "routed"

# REPAIR
# Cells that exist now stay where they are. New buffers and resized cells
# are legalized around them.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
    set master_of([$inst getName]) [[$inst getMaster] getName]
  }
}
set before [llength [$block getInsts]]

global_route -start_incremental

# Design rules and setup with scan_en held low, as sign-off times the
# functional mode. Hold first with scan_en low, then with it free, which
# opens the clock gates and the scan inputs of the shift mode.
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent

foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Nets with a pin on a new or resized cell lose their wires, so that the
# router connects them again.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![info exists master_of($name)] || $master_of($name) ne [[$inst getMaster] getName]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
      break
    }
  }
}
global_route -end_incremental -congestion_report_file $pnr_dir/logs/congestion_eco.rpt
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added, $touched nets to route again"

detailed_route \
  -or_seed 1 \
  -output_drc $pnr_dir/logs/eco_drc.rpt \
  -verbose 1

check_antennas

# The same figures on the new wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/logs/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/eco_after.spef
}
report_eco "after the eco"

write_stage 11_1_eco

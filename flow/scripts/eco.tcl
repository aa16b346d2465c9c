source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# ECO ON THE ROUTED DATABASE, SECOND SESSION
# The functional mode's design rules, setup and hold are repaired on the
# extracted wires. The next stage routes every net that touches a new or
# resized cell.
set eco_setup_margin 5                ;# ps
set eco_design_slew_margin 20         ;# percent

set ::clock_tree_built 1
read_stage_corners 11_1_eco_prepare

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
# read the same SPEF, since ASAP7 has one rule set. Nets of the first
# session's new cells have no wires yet and count their pins only.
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

# CELLS OF THE ROUTED DATABASE
set master_of {}
set routed [open $pnr_dir/logs/eco_routed_cells.tsv]
while {[gets $routed line] >= 0} {
  lassign [split $line \t] name master
  dict set master_of $name $master
}
close $routed

proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::master_of $name] && [dict get $::master_of $name] eq [[$inst getMaster] getName]}]
}

# REPAIR
# Design rules with scan_en free, so that the scan enable nets are timed.
# Setup and hold with scan_en held low, as sign-off times the functional
# mode, and hold again with it free, which opens the clock gates and the
# scan inputs.
# On extracted parasitics alone the resizer warned that it had no estimated
# ones (EST-0027) and left the clones' scan enable nets at 600 ps of slew
# (eco-1). Design rules are repaired on placement estimates, and the
# extracted parasitics are read again for the timing repairs.
estimate_parasitics -placement
repair_design -slew_margin $eco_design_slew_margin
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/eco_before.spef
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent

# Unchanged cells of the routed database stay where they are. New and
# resized cells are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

report_eco "repaired, unrouted nets at their pins only"
write_stage 11_2_eco

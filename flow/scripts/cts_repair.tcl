source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# Setup is repaired at SS and hold at FF, with both corners loaded so that
# neither repair breaks the other.
read_stage_corners 9_0_scan_order

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# The port budgets follow the tree, so the constraints are read again now
# that it is built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

proc report_stage {label} {
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  puts [format "cts_repair: %s: func setup %.0f ps, TNS %.0f ps, hold %.0f ps, %d cells" \
    $label $setup $tns $hold [llength [[ord::get_db_block] getInsts]]]
}

report_stage "after the tree"

# TEST PORT BUFFERS
# buffer_ports leaves test_mode out, since it is under case analysis, and
# the scan ports are created later by the stitch. Each gets a buffer at its
# pin, and test_mode a tree behind it, since it reaches every clock mux and
# reset bypass.
set port_buffers 0
foreach port [get_ports {test_mode scan_in*}] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [get_nets [[$bterm getNet] getName]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "cts_repair: $name has no load"
  }
  set first [get_cells -of_objects [lindex $loads 0]]
  if {[llength $loads] == 1 && [string match "input*" [get_full_name $first]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $port_buffer_cell -net $net -load_pins $loads \
    -location [list [microns $x] [microns $y]] \
    -buffer_name port_[string map {[ _ ] ""} $name] -net_name [string map {[ _ ] ""} $name]_buffered
  incr port_buffers
}
puts "cts_repair: $port_buffers port buffers"
detailed_placement

set test_buffer [get_cells -of_objects [get_pins -of_objects [get_nets test_mode] -filter "direction == input"]]
if {[llength $test_buffer] != 1} {
  error "cts_repair: test_mode has no buffer of its own"
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
rsz::fully_rebuffer [get_pins -of_objects $test_buffer -filter "direction == output"]
set_case_analysis 0 [get_ports test_mode]

# DESIGN RULES
# test_mode is released for this, so that its tree is held to the slew
# limit too.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
report_stage "after design repair"

# SETUP
# With scan_en held low, as sign-off times the functional mode.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
detailed_placement
report_stage "after setup repair"

# HOLD IN THE FUNCTIONAL MODE
# The platform bars every *xp* cell, the hold buffers among them, and they
# give about twice the delay of a BUFx2 for the area.
if {$functional_hold_repair} {
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_use [get_lib_cells $hold_delay_cells]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
  unset_case_analysis [get_ports scan_en]
  detailed_placement
  report_stage "after functional hold repair"
}

write_stage 9_1_func_repair

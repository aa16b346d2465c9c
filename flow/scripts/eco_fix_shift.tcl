source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# ECO ON THE ROUTED DATABASE, LAST ROUND, SHIFT MODE
# eco_fix repairs hold under the functional constraints. On eco-5 sign-off's
# shift mode then failed hold on 691 to 1,235 endpoints (-76.6 ps at SS):
# every tree runs from the clk_core pin there, through the test inputs of
# the clock muxes, and the new route had drawn the test clock net to the
# muxes 93 um longer and partly on M2 to M4, so the clk_half and clk_qtr
# registers arrived 78 and 100 ps later than on eco-3a while the clk_core
# registers arrived 26 ps earlier (runs/eco-6.rst). This stage repairs hold
# under the shift constraints, with scan_en free as sign-off times the
# mode, on eco_route's extraction (the cells that eco_fix added count their
# pins only).
#
# Scan links whose two registers hang on different clock nets and arrive
# apart are the hold paths that a new route moves most: on eco-5 the
# functional misses were all such count register links, at +1 ps before
# the route and -46 to -50 ps after it. Those links get a margin of their
# own, with hold cells in front of the capture register's SI pin.
set shift_hold_margin 5               ;# ps, every hold check
set link_margin 45                    ;# ps, scan links across clock nets
set link_skew 15                      ;# ps at SS, capture clock later than launch
set link_cell HB2xp67_ASAP7_75t_R
set link_cells_max 4                  ;# per link

set ::clock_tree_built 1
read_stage_corners 11_5_eco_fix $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/eco_after.spef
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
puts [format "eco_fix_shift: before: shift hold %.0f ps, %d cells" [sta::worst_slack -min] [llength [$block getInsts]]]

repair_timing -hold -hold_margin $shift_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
puts [format "eco_fix_shift: repaired: shift hold %.0f ps, %d cells" [sta::worst_slack -min] [llength [$block getInsts]]]

# SCAN LINKS ACROSS CLOCK NETS
proc clock_net_of {clock_pin} {
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set links {}
set candidates 0
set register_starts 0
foreach pin [get_pins -hierarchical */SI] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack >= $link_margin} {
    continue
  }
  incr candidates
  set capture [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  set launches [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $capture] != 1 || [llength $launches] != 1} {
    continue
  }
  set launch [lindex $launches 0]
  if {[get_property $launch is_port] || ![string match */CLK [get_full_name $launch]]} {
    continue
  }
  incr register_starts
  set capture_net [clock_net_of $capture]
  set launch_net [clock_net_of $launch]
  if {$capture_net eq "" || $launch_net eq "" || $capture_net eq $launch_net} {
    continue
  }
  set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
  if {$skew > $link_skew} {
    lappend links $pin
  }
}
if {$candidates > 0 && $register_starts == 0} {
  error "eco_fix_shift: none of $candidates scan inputs under $link_margin ps traced back to a register clock pin"
}
puts "eco_fix_shift: $candidates scan inputs under $link_margin ps of hold, $register_starts from one register"
puts "eco_fix_shift: [llength $links] scan links across clock nets with the capture clock over $link_skew ps later and hold under $link_margin ps"

set link_cells 0
set link_master [$db findMaster $link_cell]
foreach pin $links {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  for {set count 0} {$count < $link_cells_max && [get_property $pin slack_min] < $link_margin} {incr count} {
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $link_master "ecolink_$link_cells"]
    set leaf [odb::dbNet_create $block "ecolink_net_$link_cells"]
    $iterm disconnect
    $iterm connect $leaf
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $leaf
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr link_cells
  }
}
set worst_link ""
foreach pin $links {
  set slack [get_property $pin slack_min]
  if {$worst_link eq "" || $slack < $worst_link} {
    set worst_link $slack
  }
}
puts [format "eco_fix_shift: %d hold cells on the links, worst link hold %s ps" $link_cells \
  [expr {$worst_link eq "" ? "-" : [format %.0f $worst_link]}]]

# PLACEMENT
# Cells as eco_fix left them stay where they are; the new ones are
# legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

puts [format "eco_fix_shift: shift hold %.0f ps, new nets at their pins only, %d cells" [sta::worst_slack -min] [llength [$block getInsts]]]
write_stage 11_5_eco_fix_shift

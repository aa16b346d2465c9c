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
if {![info exists shift_hold_margin]} {
  set shift_hold_margin 5             ;# ps, every hold check
  set link_margin 45                  ;# ps, scan links across clock nets
}
set link_skew 15                      ;# ps at SS, capture clock later than launch
set link_cell HB2xp67_ASAP7_75t_R
set link_cells_max 4                  ;# per link

# eco_round runs this script again in each ECO round of eco_fix_route, after
# eco_fix, with its own input, extraction and output.
if {![info exists shift_stage]} {
  set shift_stage eco_fix_shift
  set shift_input 11_5_eco_fix
  set shift_spef $pnr_dir/logs/eco_after.spef
  set shift_output 11_5_eco_fix_shift
}

set ::clock_tree_built 1
read_stage_corners $shift_input $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

foreach corner {slow fast} {
  read_spef -corner $corner $shift_spef
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
puts [format "$shift_stage: before: shift hold %.0f ps, %d cells" [sta::worst_slack -min] [llength [$block getInsts]]]

# TEST CLOCK TAP
# In shift every tree runs from the clk_core pin, the clk_half, clk_qtr and
# ring_clk trees through the test clock buffer, its net to the B1 pins of
# the clock muxes and the muxes. That buffer takes its input after the
# three delay buffers of the clk_core chain, which matched eco-3a's wires;
# on eco-5 and eco-6 the route drew the test clock net long (124 ps of wire
# delay against 27) and those trees arrived late against clk_core's, so
# the scan links from clk_core registers into them missed hold on up to
# 1,707 endpoints (runs/eco-6.rst). Each net of the chain from the clk_core
# port to that buffer is tried as its input, and the one with the least
# total shift hold slack is kept. The functional mode doesn't time this
# path (B1 is disabled and test_mode is 0).
if {![info exists shift_test_tap]} {
  set shift_test_tap 0
}
set shift_test_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
if {$shift_test_tap} {
  set muxes [get_cells u_clocking/u_*_mux/u_mux]
  if {[llength $muxes] != 3} {
    error "$shift_stage: [llength $muxes] clock muxes found, not 3"
  }
  set test_net ""
  foreach mux $muxes {
    set b1 [get_pins -of_objects $mux -filter "lib_pin_name==B1"]
    set net [[sta::sta_to_db_pin $b1] getNet]
    if {$test_net ne "" && $net ne $test_net} {
      error "$shift_stage: the clock muxes' B1 pins are on different nets"
    }
    set test_net $net
  }
  set test_buffer [[$test_net getFirstOutput] getInst]
  set test_input [$test_buffer findITerm A]
  if {$test_input eq "NULL" || [llength [$test_buffer getITerms]] > 4} {
    error "$shift_stage: the test clock driver [$test_buffer getName] is not a buffer"
  }
  set taps {}
  set net [$test_input getNet]
  while {1} {
    lappend taps $net
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      error "$shift_stage: the chain from [$test_buffer getName] back to the clk_core port ends at [$net getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  foreach net $taps {
    if {[$test_input getNet] ne $net} {
      $test_input disconnect
      $test_input connect $net
    }
    set tns [sta::total_negative_slack -min]
    puts [format "$shift_stage: test clock from %s: shift hold %.1f ps, TNS %.0f ps" [$net getName] [sta::worst_slack -min] $tns]
    if {$best eq "" || $tns > [lindex $best 1]} {
      set best [list $net $tns]
    }
  }
  set net [lindex $best 0]
  if {[$test_input getNet] ne $net} {
    $test_input disconnect
    $test_input connect $net
  }
  # Then the buffer's size, which sets the delay and the slew of the long
  # net to the muxes (384 ps of slew at the half mux on eco-5).
  set best [list [[$test_buffer getMaster] getName] [sta::total_negative_slack -min]]
  foreach master_name $shift_test_buffers {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ![$test_buffer swapMaster $master]} {
      error "$shift_stage: [$test_buffer getName] can't take $master_name"
    }
    set tns [sta::total_negative_slack -min]
    puts [format "$shift_stage: test clock buffer %s: shift hold %.1f ps, TNS %.0f ps" $master_name [sta::worst_slack -min] $tns]
    if {$tns > [lindex $best 1]} {
      set best [list $master_name $tns]
    }
  }
  $test_buffer swapMaster [$db findMaster [lindex $best 0]]
  puts [format "$shift_stage: test clock buffer %s (%s) takes its input from %s: shift hold %.1f ps" \
    [$test_buffer getName] [lindex $best 0] [$net getName] [sta::worst_slack -min]]
}

# The worst shift hold paths before the repair, for the record.
report_checks -path_delay min -digits 1 -fields {slew cap}
report_checks -path_delay min -digits 1 -group_path_count 20 -format end

repair_timing -hold -hold_margin $shift_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
puts [format "$shift_stage: repaired: shift hold %.0f ps, %d cells" [sta::worst_slack -min] [llength [$block getInsts]]]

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
  error "$shift_stage: none of $candidates scan inputs under $link_margin ps traced back to a register clock pin"
}
puts "$shift_stage: $candidates scan inputs under $link_margin ps of hold, $register_starts from one register"
puts "$shift_stage: [llength $links] scan links across clock nets with the capture clock over $link_skew ps later and hold under $link_margin ps"

# Names of new cells and nets; an ECO round gives its own prefix.
if {![info exists link_prefix]} {
  set link_prefix ecolink
}
set link_cells 0
set link_master [$db findMaster $link_cell]
foreach pin $links {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  for {set count 0} {$count < $link_cells_max && [get_property $pin slack_min] < $link_margin} {incr count} {
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $link_master "${link_prefix}_$link_cells"]
    set leaf [odb::dbNet_create $block "${link_prefix}_net_$link_cells"]
    if {$cell eq "NULL" || $leaf eq "NULL"} {
      error "$shift_stage: ${link_prefix}_$link_cells or its net exists already"
    }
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
puts [format "$shift_stage: %d hold cells on the links, worst link hold %s ps" $link_cells \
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

puts [format "$shift_stage: shift hold %.0f ps, new nets at their pins only, %d cells" [sta::worst_slack -min] [llength [$block getInsts]]]
write_stage $shift_output

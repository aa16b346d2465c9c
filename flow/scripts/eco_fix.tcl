source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] corners_typ.tcl]

# ECO ON THE ROUTED DATABASE, LAST ROUND
# The earlier ECO stages repair on placement estimates and then route every
# signal net again. What they leave is found here on the extracted wires of
# eco_route and mended with new cells only; eco_fix_route then routes the
# touched nets among eco_route's wires, in sessions of its own. On eco-3a
# sign-off found 69 register clock pins over 60 ps of slew at TT behind
# gate clones that the ECO's legalization had moved up to 29 um from their
# registers, 1,153 data pins over 320 ps at SS, most on the scan enable
# tree of the enqueue's count gates, and hold misses of up to 56.5 ps on
# count register scan links (runs/eco-3.rst).
# Routing only the touched nets among the kept wires, in this session, was
# tried twice on eco-3a (runs/eco-4.rst): the detailed router stopped in
# its first round with DRT-1231 (a count register's SE pin without an
# access point), and with every wire cleared and the guides of the
# incremental global router it stood at 9,529 violations after four rounds,
# against 945 on eco-3a's own route.
set fix_clock_slew 57                 ;# ps at TT, where sign-off's limit is 60 ps (corners_typ.tcl)
set fix_leaf_distance 20              ;# um from a leaf driver to its registers' centre
set fix_clock_radius 20               ;# um; a clock net's registers share a buffer within this distance
set fix_data_slew 300                 ;# ps at SS and FF; the library limit is 320 ps
set fix_group_radius 15               ;# um from a group's centre
set fix_group_size 32                 ;# loads a new buffer drives
set fix_fanout_split 16               ;# loads above which a buffer's net is split by place
if {![info exists fix_hold_margin]} {
  set fix_hold_margin 5               ;# ps
}
set fix_clock_buffer BUFx4f_ASAP7_75t_L
set fix_buffer BUFx4f_ASAP7_75t_L
set fix_buffer_large BUFx6f_ASAP7_75t_L

# eco_round runs this script again in each ECO round of eco_fix_route, on
# the routed database of that session, with its own input, extraction and
# output.
if {![info exists fix_stage]} {
  set fix_stage eco_fix
  set fix_input 11_4_eco_vt
  set fix_spef $pnr_dir/logs/eco_after.spef
  set fix_output 11_5_eco_fix
}

set ::clock_tree_built 1
read_stage_three_corners $fix_input
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The wires are those of eco_route; eco_vt swapped flavours only, on the
# same pins.
foreach corner {slow fast typ} {
  read_spef -corner $corner $fix_spef
}

# Every cell as routed, to find the ones this stage adds, resizes or moves.
set routed_as {}
foreach inst [$block getInsts] {
  dict set routed_as [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Register clock pins only: the clock gates' own CLK pins are tree loads.
# eco-4 counted them too, and then split tree nets above the gates: one
# count register's clock went through three new buffers and arrived 778 ps
# after the edge at SS (runs/eco-4.rst).
proc clock_pins_over {limit} {
  set over {}
  foreach name [dict keys [typ_clock_pins_over $limit $::pnr_dir/logs/${::fix_stage}_clock_slew.rpt]] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "$::fix_stage: clock pin $name of the slew report not found"
    }
    lappend over $pin
  }
  return $over
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# A load that a split buffer may take: a register's clock pin.
proc register_clock_pin {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]
                && ![[$inst getMaster] isBlock]}]
}

# Pins over a slew limit, as the timer's design rule report gives them.
proc data_pins_over {limit} {
  set_max_transition $limit [current_design]
  set report $::pnr_dir/logs/${::fix_stage}_slew.rpt
  report_check_types -max_slew -violators > $report
  set_max_transition 320 [current_design]
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      dict set pins $name $slew
    }
  }
  close $file
  return $pins
}

proc report_fix {label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  set shift_hold [sta::worst_slack -min]
  puts [format "$::fix_stage: %s: func setup %.0f ps, TNS %.0f ps, hold %.0f ps, hold with scan_en free %.0f ps, %d clock pins over %d ps, %d data pins over %d ps, %d cells" \
    $label $setup $tns $hold $shift_hold [llength [clock_pins_over $::fix_clock_slew]] $::fix_clock_slew \
    [dict size [data_pins_over $::fix_data_slew]] $::fix_data_slew [llength [[ord::get_db_block] getInsts]]]
}

unset_case_analysis [get_ports scan_en]
report_fix "routed"

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Loads grouped by place: a load joins the first group whose centre lies
# within the radius and that has room.
proc place_groups {iterms radius size} {
  set groups {}
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      set count [llength $members]
      if {$count < $size && abs($x - $group_x) + abs($y - $group_y) <= [dbu $radius]} {
        lappend members $iterm
        set group_x [expr {($group_x * $count + $x) / ($count + 1)}]
        set group_y [expr {($group_y * $count + $y) / ($count + 1)}]
        lset groups $index [list $group_x $group_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return $groups
}

# Names of new cells and nets; an ECO round gives its own prefix.
if {![info exists fix_prefix]} {
  set fix_prefix ecofix
}
set new_cells 0
proc add_buffer {master_name net loads x y sig_type} {
  set name "${::fix_prefix}_$::new_cells"
  set buffer [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set leaf [odb::dbNet_create $::block "${::fix_prefix}_net_$::new_cells"]
  if {$buffer eq "NULL" || $leaf eq "NULL"} {
    error "$::fix_stage: $name or its net exists already"
  }
  $leaf setSigType $sig_type
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr ::new_cells
  return $buffer
}

# CLOCK PINS
# Each net with a register clock pin over the limit gets a buffer per group
# of its registers, at the group's centre, so the long wire from a moved
# gate drives buffer inputs only. Tree buffers and gates on the same net
# stay on the driver, so that no tree net above a gate gets a level more. Port registers stay on the driver, as in
# eco_prepare, since the port budgets hold them within 5% of the period.
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_core|ring_clk|rst_n|ring_rst_n|test_mode|scan_en|scan_in.*)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_out.*$} [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
               [get_fanin -to $data_outputs -startpoints_only -flat]] {
  if {![get_property $pin is_port]} {
    dict set port_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
}
if {[dict size $port_registers] == 0} {
  error "$fix_stage: no port registers found"
}

set clock_nets {}
foreach pin [clock_pins_over $fix_clock_slew] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set clock_nets [$net getName] $net
}
# A leaf driver far from its registers is moved to their centre, with the
# delay buffers that feed it alone, so that the long wire lies above the
# chain on the stronger tree driver and no stage is added. On eco-7 the
# clk_qtr leaf clkbuf_3_3__f_clk_qtr_regs (BUFx16f) and its delay buffer
# stood 60 um from their 12 registers, all port registers, and these read
# up to 63.6 ps at TT (runs/eco-7.rst). The move is not made where the net
# has a clk_core port register, whose port skew was 42.4 ps against its
# limit of 44.4 at FF on eco-7.
proc single_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_clock_gate $inst]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [$inst findITerm A] ne "NULL"}]
}

proc feed_chain {driver} {
  set chain [list $driver]
  set inst $driver
  while {[llength $chain] < 4} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      break
    }
    set feed [$net getFirstOutput]
    if {$feed eq "NULL" || ![single_buffer [$feed getInst]]} {
      break
    }
    set inst [$feed getInst]
    lappend chain $inst
  }
  return $chain
}

set core_port_clock_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {[dict exists $port_registers $name]} {
    dict set core_port_clock_pins $name 1
  }
}

set moved_leaves 0
set moved_cells 0
dict for {name net} $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0 || ![single_buffer [$driver getInst]]} {
    continue
  }
  set loads {}
  set leaf 1
  set core_port 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {![register_clock_pin $iterm]} {
      set leaf 0
      break
    }
    if {[dict exists $core_port_clock_pins [[$iterm getInst] getName]]} {
      set core_port 1
    }
    lappend loads $iterm
  }
  if {!$leaf || $core_port || [llength $loads] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  lassign [centre $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= [dbu $fix_leaf_distance]} {
    continue
  }
  foreach inst [feed_chain [$driver getInst]] {
    set box [$inst getBBox]
    $inst setLocation [expr {int($x - ([$box xMax] - [$box xMin]) / 2)}] [expr {int($y - ([$box yMax] - [$box yMin]) / 2)}]
    incr moved_cells
  }
  incr moved_leaves
  dict unset clock_nets $name
}
puts "$fix_stage: $moved_leaves leaf drivers over $fix_leaf_distance um from their registers moved to them, $moved_cells cells with their feeding buffers"

set clock_buffers 0
dict for {name net} $clock_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [register_clock_pin $iterm]
        && ![dict exists $port_registers [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  foreach group [place_groups $loads $fix_clock_radius 1000] {
    lassign $group x y members
    add_buffer $fix_clock_buffer $net $members $x $y CLOCK
    incr clock_buffers
  }
}
puts "$fix_stage: [dict size $clock_nets] clock nets with a register pin over $fix_clock_slew ps at TT left to split, $clock_buffers buffers"

# DATA PINS
# A buffer that drives many loads, or a strong buffer (BUFx6 or more) with
# fewer, has its net split by place: each group of its loads gets a buffer
# of its own, halfway along the wire when the group lies over
# fix_repeater_distance away, else at the group's centre. On a net of few
# loads, a group within fix_near of the driver stays on it, since there
# the slow pin comes from the wire and a buffer beside the driver only
# adds its delay; on a net of many loads every group gets its buffer, as
# the load is the cause. A logic cell or a weaker buffer gets one strong
# buffer (BUFx6f) beside it, which then drives the wire.
# On eco-7's route two buffers beside strong drivers in front of the same
# long wire (eco_round1_fix_78, a BUFx6f behind the BUFx6f ecofix_187 at
# 46 fF, and eco_round1_fix_104 behind a BUFx24 at 80 fF) lay on 390 and 8
# of the 403 functional setup paths under -20 ps, since a buffer beside
# the driver only adds its delay (runs/eco-7.rst). eco-8 then left such
# nets to the flavour swaps. Its first route read setup -155 ps at SS: the
# placement buffer place18121 (BUFx6f, 7 loads) drove 73.8 fF, its load
# _115688_ read 722 ps of slew and took 376 ps, and the ECO round left
# that net to the swaps; no new cell lay on the 53 paths under -20 ps
# (runs/eco-8.rst). A swap can't mend a long wire; a buffer near its far
# loads can. On eco-8's input, at global route, this rule read setup WNS
# -49.4 ps and TNS -0.75 ns against -50.3 ps and -0.33 ns for eco-8's
# (runs/eco-8.rst). Its first form left the near groups of nets of many
# loads on their drivers too: on eco-5's extraction it then read 841 data
# pins over 300 ps after the repair against eco-8's 65, most of them SE
# pins of the count registers on scan enable nets of 80 to 93 loads, all
# within 20 um of a BUFx24 (runs/eco-9.rst).
set fix_near 20                       ;# um from the driver: on a net of few loads, loads this near stay on it
set fix_repeater_distance 60          ;# um: a group farther away gets its buffer halfway
set slow_nets {}
dict for {name slew} [data_pins_over $fix_data_slew] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  dict set slow_nets [$net getName] $net
}
set data_buffers 0
set split_nets 0
set repeaters 0
set near_only 0
dict for {name net} $slow_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set driver_name [[[$driver getInst] getMaster] getName]
  set strong [expr {[regexp {^BUFx([0-9]+)} $driver_name -> strength] && $strength >= 6}]
  set many [expr {[llength $loads] > $fix_fanout_split}]
  if {[string match BUF* $driver_name] && ($strong || $many)} {
    lassign [centre $driver] driver_x driver_y
    set far 0
    foreach group [place_groups $loads $fix_group_radius $fix_group_size] {
      lassign $group x y members
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= [dbu $fix_near] && !$many} {
        continue
      }
      if {$distance > [dbu $fix_repeater_distance]} {
        set x [expr {($x + $driver_x) / 2.0}]
        set y [expr {($y + $driver_y) / 2.0}]
        incr repeaters
      }
      add_buffer [expr {[llength $members] > 8 || $strong ? $fix_buffer_large : $fix_buffer}] $net $members $x $y SIGNAL
      incr data_buffers
      incr far
    }
    if {$far > 0} {
      incr split_nets
    } else {
      incr near_only
    }
  } else {
    lassign [centre $driver] x y
    add_buffer $fix_buffer_large $net $loads $x $y SIGNAL
    incr data_buffers
  }
}
puts "$fix_stage: [dict size $slow_nets] nets with a data pin over $fix_data_slew ps, $split_nets split by place, $data_buffers buffers, $repeaters of them halfway along the wire, $near_only of $fix_fanout_split loads or fewer, all within $fix_near um of the driver, left to the swaps"

# HOLD
# Repaired on the extracted wires with scan_en held low, as sign-off times
# the functional mode, and then free, which opens the scan inputs and the
# clock gates as in shift. The new nets have no wires yet and count their
# pins only.
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $fix_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $fix_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent

# Scan inputs that the repair leaves under the margin with scan_en low
# (RSZ-0064; on eco-5's route two u_skid links on clk_half at -17 to -19
# ps) get hold cells in front of the pin, one at a time, up to four, as
# long as the pin keeps its setup margin: on eco-5's route three such pins
# took eight cells and setup fell to -57 ps, so a cell that leaves the pin
# under the setup margin is taken out again.
if {![info exists fix_si_cells]} {
  set fix_si_cells 0
}
if {$fix_si_cells} {
  set_case_analysis 0 [get_ports scan_en]
  set si_master [$db findMaster HB2xp67_ASAP7_75t_R]
  set si_cells 0
  set si_pins 0
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $fix_hold_margin} {
      continue
    }
    incr si_pins
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    for {set count 0} {$count < 4 && [get_property $pin slack_min] < $fix_hold_margin} {incr count} {
      set net [$iterm getNet]
      set cell [odb::dbInst_create $block $si_master "${fix_prefix}_si_$si_cells"]
      set leaf [odb::dbNet_create $block "${fix_prefix}_si_net_$si_cells"]
      if {$cell eq "NULL" || $leaf eq "NULL"} {
        error "$fix_stage: ${fix_prefix}_si_$si_cells or its net exists already"
      }
      $iterm disconnect
      $iterm connect $leaf
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $leaf
      lassign [$inst getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < $setup_margin} {
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $leaf
        break
      }
      incr si_cells
    }
  }
  unset_case_analysis [get_ports scan_en]
  puts "$fix_stage: $si_pins scan inputs under $fix_hold_margin ps with scan_en low, $si_cells hold cells in front of them"
}

# PLACEMENT
# Cells as routed stay where they are; new and resized cells are legalized
# around them.
proc as_routed {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::routed_as $name]
                && [dict get $::routed_as $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [as_routed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cell area by the cells' centres in 10 um bins, in percent of the bin: the
# route of eco-3b stalled where bins of the count array held 94 to 95%, and
# eco-3a's routed with them at 85 to 92% (runs/eco-3.rst).
proc bin_fill {} {
  set bins {}
  set bin [dbu 10]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    dict incr bins $key [expr {[$master getWidth] * [$master getHeight]}]
  }
  set fills [lsort -real -decreasing [lmap {key area} $bins {expr {100.0 * $area / $bin / $bin}}]]
  set over 0
  foreach fill $fills {
    if {$fill > 92} {
      incr over
    }
  }
  return [list [lindex $fills 0] $over]
}
lassign [bin_fill] fullest over
puts [format "$fix_stage: fullest 10 um bin %.1f%% of its area, %d bins over 92%%" $fullest $over]

report_fix "repaired, new nets at their pins only"
write_stage $fix_output

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# ECO ON THE ROUTED DATABASE, FIRST SESSION
# This session works under the shift mode's constraints, since the port
# budgets of the two modes can't be swapped in one session. It takes out
# what the tree left unconnected, shortens the clock wires that break the
# clock-pin slew limit, and repairs shift hold. The next session repairs the
# functional mode and routes every changed net.
set eco_clock_slew 60                 ;# ps at SS, where sign-off's limit holds at TT
set eco_clock_group_radius 10         ;# um
set eco_clock_buffer BUFx4f_ASAP7_75t_L
set eco_clock_buffer_large BUFx6f_ASAP7_75t_L

set ::clock_tree_built 1
read_stage_corners 11_detail_route $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]

# ROUTED CELLS
# The next session reroutes every net that touches a cell not in this list.
set routed [open $pnr_dir/logs/eco_routed_cells.tsv w]
set routed_names {}
foreach inst [$block getInsts] {
  puts $routed "[$inst getName]\t[[$inst getMaster] getName]"
  dict set routed_names [$inst getName] [[$inst getMaster] getName]
}
close $routed

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/logs/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/eco_routed.spef
}

proc clock_pins_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend over $pin
    }
  }
  return $over
}

puts [format "eco_prepare: routed: shift hold %.0f ps, %d clock pins over %.0f ps at SS" \
  [sta::worst_slack -min] [llength [clock_pins_over $eco_clock_slew]] $eco_clock_slew]

# BUFFERS WITHOUT A DRIVER
# The tree stage moved the drivers of a few wire buffer chains and left the
# chains with undriven inputs and no loads. They go, with their nets.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && ([$input getFirstOutput] ne "NULL" || [llength [$input getBTerms]] > 0)} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set loads [lmap iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { $iterm getInst } else { continue }
      }]
      if {[llength [$output getBTerms]] > 0 || [llength [lsearch -all -inline -not -glob [lmap load $loads {[$load getMaster] getName}] BUF*]] > 0} {
        error "eco_prepare: [$inst getName] has no driver but drives more than buffers"
      }
    }
    odb::dbInst_destroy $inst
    foreach net [list $input $output] {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
    set again 1
  }
}
puts "eco_prepare: $removed buffers without a driver removed"

# CLOCK WIRES
# Where a register's clock pin sees a slow edge, the net is a long wire from
# a gate clone or a tree buffer to a few registers far apart. Its sinks are
# grouped by place, and each group gets a buffer of its own at its centroid,
# so that the long wire drives only buffer inputs. Every group of a net gets
# one, so that the net's registers stay level with each other.
# Port registers, those that capture from a data input or launch to a data
# output, are held within 5% of the period of each other, and a split buffer
# would add its delay to a few of them only (eco-1: an enqueue count register
# behind a split buffer ran 53.9 ps above the clk_core port registers' mean at
# SS). They stay on the net's driver, which the split leaves lightly loaded.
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
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
if {[dict size $port_registers] == 0} {
  error "eco_prepare: no port registers found"
}
puts "eco_prepare: [dict size $port_registers] port registers stay on their clock nets' drivers"

# Most of these nets (838 of 992 on route-3) come from an ICGx2 gate clone
# that clocks about three registers of a bit-sliced array across some 46 um.
# A split buffer per group put one buffer beside nearly every such register,
# 211 of them in one 20 by 20 um window of the enqueue count array, which the
# ECO's route then could not finish (eco-2). A stronger gate of the same
# family fixed 2,536 of the 3,357 pins in a trial on route-3's routed
# database for 3 sites a gate, so each gate whose net breaks the limit is
# first sized up, one step at a time, and only the nets that the largest
# gate can't drive are split.
proc nets_over {limit} {
  set nets {}
  foreach pin [clock_pins_over $limit] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
  return $nets
}

set gate_steps {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set sized_gates 0
for {set step 1} {$step < [llength $gate_steps]} {incr step} {
  set sized 0
  dict for {name net} [nets_over $eco_clock_slew] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set index [lsearch -exact $gate_steps [[$inst getMaster] getName]]
    if {$index >= 0 && $index < $step} {
      replace_cell [get_cells [$inst getName]] [lindex $gate_steps $step]
      incr sized
    }
  }
  puts "eco_prepare: $sized clock gates sized to [lindex $gate_steps $step]"
  incr sized_gates $sized
}

set split_nets [nets_over $eco_clock_slew]

set split_buffers 0
set kept_port_registers 0
dict for {name net} $split_nets {
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
      incr kept_port_registers
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      set count [llength $members]
      if {abs($x - $group_x) + abs($y - $group_y) <= $eco_clock_group_radius * 1000} {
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
  foreach group $groups {
    lassign $group x y members
    set cell $eco_clock_buffer
    if {[llength $members] > 8} {
      set cell $eco_clock_buffer_large
    }
    set buffer [odb::dbInst_create $block [$db findMaster $cell] "clksplit_$split_buffers"]
    set leaf [odb::dbNet_create $block "clk_split_$split_buffers"]
    $leaf setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
}
puts "eco_prepare: [dict size $split_nets] clock nets split after $sized_gates gates were sized, $split_buffers buffers, $kept_port_registers port registers left on their nets"

# HOLD IN SHIFT
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent

# Unchanged cells of the routed database stay where they are, and the new
# and resized ones are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_names $name]
      && [dict get $routed_names $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

puts [format "eco_prepare: shift hold %.0f ps, %d cells" [sta::worst_slack -min] [llength [$block getInsts]]]
write_stage 11_1_eco_prepare

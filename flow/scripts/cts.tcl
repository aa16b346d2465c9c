source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_stage_corners place

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Clock wires are estimated on the layer that the tree is routed on, not at
# the platform's default of 51 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer

# PINS KEPT OFF THE TREE BUILDER
# The tree builder would balance the macros on a tree of their own, and the
# divider and the test clock muxes as leaves. They are disconnected here
# and hung on the tree afterwards.
proc take_pin {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName]/$pin_name is not connected"
  }
  $iterm disconnect
  return [list $iterm [$net getName]]
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_pins [take_pin $inst [[$iterm getMTerm] getName]]
    }
  }
}

set early_pins {}
foreach {inst pin} {
  u_clocking/u_divider/u_half_reg CLK
  u_clocking/u_divider/u_qtr_reg CLK
  u_clocking/u_half_mux/u_mux B1
  u_clocking/u_qtr_mux/u_mux B1
  u_clocking/u_ring_mux/u_mux B1
} {
  # Flat names keep the hierarchy as escaped slashes in the database.
  set found [$block findInst [string map {/ \\/} $inst]]
  if {$found eq "NULL"} {
    error "cts: no instance $inst"
  }
  lappend early_pins [take_pin $found $pin]
}
puts "cts: [llength $macro_pins] macro clock pins and [llength $early_pins] early pins held off the tree"

# A register on each macro's clock net, to find that net's leaves after the tree.
set leaf_probe {}
foreach entry $macro_pins {
  set net_name [lindex $entry 1]
  if {[dict exists $leaf_probe $net_name]} {
    continue
  }
  set sinks {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  dict set leaf_probe $net_name $sinks
}

# TREE
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# EARLY BRANCH
# The divider and the test inputs of the clock muxes take clk_core from the
# root buffer's net, so that the divided clocks start early enough to meet
# the leaves of clk_core.
set root_loads [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]
if {[llength $root_loads] != 1} {
  error "cts: clk_core drives [llength $root_loads] pins, expected the root buffer alone"
}
set root_buffer [$block findInst [get_full_name [get_cells -of_objects $root_loads]]]
set early_net NULL
foreach iterm [$root_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set early_net [$iterm getNet]
  }
}
foreach entry $early_pins {
  [lindex $entry 0] connect $early_net
}
puts "cts: early pins on [$early_net getName] after [$root_buffer getName]"

# MACRO CLOCK PINS
# Each macro clock pin joins the nearest leaf net of its old clock net.
proc nearest_leaf {sinks x y} {
  set best NULL
  set best_distance inf
  foreach sink $sinks {
    set net [$sink getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set location [[$driver getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach entry $macro_pins {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf [dict get $leaf_probe $net_name] $x $y]
  if {$leaf eq "NULL"} {
    error "cts: no leaf found for [[$iterm getInst] getName]"
  }
  $iterm connect $leaf
}

detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency -clocks {clk_core clk_half clk_qtr ring_clk}
puts [format "cts: setup %.0f ps, hold %.0f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

write_stage 9_cts

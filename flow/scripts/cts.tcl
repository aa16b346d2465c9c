source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] cts_settings.tcl]

# The tree is built and balanced at the slow corner alone. With two corners
# loaded, a divided clock takes the slow latency up to its divider at the fast
# corner too, which would skew every balance made here.
read_stage place

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Clock wires are estimated on the layer that the tree is routed on, not at
# the platform's default of 51 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer

proc find_inst {name} {
  # Flat names keep the hierarchy as escaped slashes in the database.
  set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
  if {$inst eq "NULL"} {
    error "cts: no instance $name"
  }
  return $inst
}

proc swap_master {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cts: no master $master_name"
  }
  $inst swapMaster $master
}

# CLOCKING CELLS
# The divider registers, their generated-clock buffers and the test clock
# muxes get fast masters and are moved next to the clk_core pin, so that the
# divided clocks start as early as possible. The tree builder later moves
# each mux toward its own tree, and the strong generated-clock buffer drives
# the wire to it.
set clock_pin [$block findBTerm clk_core]
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
set cluster_x [expr {min(max([$pin_box xMin], [$core xMin] + [dbu 10]), [$core xMax] - [dbu 10])}]
set cluster_y [expr {min(max([$pin_box yMin], [$core yMin] + [dbu 10]), [$core yMax] - [dbu 4])}]

foreach {name master} $clocking_masters {
  set inst [find_inst $name]
  swap_master $inst $master
  $inst setLocation $cluster_x $cluster_y
  $inst setPlacementStatus PLACED
}

# The logic in front of the divider registers and the registers that feed
# it (the count and the restart) follow them. These stay on the tree, about
# 400 ps later than the divider, so the path must be short: left where the
# placer put them, it missed setup by 475 ps. The placement buffers on the
# way go first, since they also drive the far loads of the count.
proc divider_cone {pins} {
  set cone {}
  set todo {}
  foreach pin $pins {
    lappend todo [[find_inst [file dirname $pin]] findITerm [file tail $pin]]
  }
  while {[llength $todo] > 0} {
    set iterm [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[lsearch -exact $cone $inst] >= 0} {
      continue
    }
    lappend cone $inst
    if {[$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend todo $input
      }
    }
  }
  return $cone
}

set divider_inputs {u_clocking/u_divider/u_half_reg/D u_clocking/u_divider/u_qtr_reg/D}
set cone_buffers {}
foreach inst [divider_cone $divider_inputs] {
  if {[string match place* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend cone_buffers [$inst getName]
  }
}
if {[llength $cone_buffers] > 0} {
  remove_buffers {*}$cone_buffers
}
set cone [divider_cone $divider_inputs]
foreach inst $cone {
  $inst setLocation $cluster_x $cluster_y
  $inst setPlacementStatus PLACED
}
puts "cts: [llength $cone] cells in front of the divider moved to it, [llength $cone_buffers] buffers removed"

# GATE CLONES
# In the bit-sliced arrays a gate clocks one register in every slice, and a
# subtree below it puts clock nets across the array for each gate; global
# routing overflowed there. Such a gate is split into clones, each at the
# middle of a compact part of its registers, so that the tree reaches every
# clone as a sink and each clone drives its part directly.
proc register_parts {sinks} {
  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 4 || [microns [expr {$width + $height}]] <= $::clock_gate_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_parts [lrange $sorted 0 [expr {$half - 1}]]] [register_parts [lrange $sorted $half end]]]
}

set clones 0
set split 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_original} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set parts [register_parts $sinks]
  if {[llength $parts] < 2} {
    continue
  }
  incr split
  foreach part [lrange $parts 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$clones"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gclk getName]_clone$clones"]
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $part {
      $sink disconnect
      $sink connect $net
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  set x 0
  set y 0
  foreach sink [lindex $parts 0] {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength [lindex $parts 0]]}] [expr {$y / [llength [lindex $parts 0]]}]
}
puts "cts: $split clock gates split, $clones clones added"

# CLOCK GATES
# Each gate is sized for its registers, so that most gates drive them
# without a subtree of their own, which saves two buffer levels there.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_original} {
    set registers [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    foreach {limit master} $clock_gate_masters {
      if {$registers <= $limit} {
        swap_master $inst $master
        break
      }
    }
    lappend gates $inst
  }
}
puts "cts: [llength $gates] clock gates sized for their registers"
detailed_placement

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
  lappend early_pins [take_pin [find_inst $inst] $pin]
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

# TREE NETS
# The tree is built on the clk_core port net, the outputs of the test clock
# muxes and the nets of the clock gates whose registers are too many or too
# far apart for the gate alone. The other gates drive their registers
# directly.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [microns [expr {$width + $height}]]
}

set names [list [[$clock_pin getNet] getName]]
foreach name {u_clocking/u_half_mux/u_mux u_clocking/u_qtr_mux/u_mux u_clocking/u_ring_mux/u_mux} {
  lappend names [[[[find_inst $name] findITerm Y] getNet] getName]
}
set direct 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set registers [expr {[llength [$net getITerms]] - 1}]
  if {$registers > $clock_gate_fanout || ($registers > $clock_gate_small && [net_span $net] > $clock_gate_span)} {
    lappend names [$net getName]
  } else {
    incr direct
  }
}
puts "cts: [llength $names] tree nets, $direct clock gates drive their registers directly"

# TREE
clock_tree_synthesis \
  -clk_nets [join $names] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets

# PORT BUFFER
# One buffer at the pin drives the whole clk_core tree, and the port itself
# drives only that buffer and the early branch. It goes in after the tree,
# because put in before it, it made the tree builder chain about thirty delay
# buffers at the root.
set port_net [$clock_pin getNet]
set tree_pins {}
foreach iterm [$port_net getITerms] {
  lappend tree_pins [get_pins [$iterm getName]]
}
insert_buffer -buffer_cell $clock_port_buffer -net [get_nets [$port_net getName]] \
  -load_pins $tree_pins -location [list [microns $cluster_x] [microns $cluster_y]] \
  -buffer_name clkbuf_port -net_name clk_core_tree
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set tree_net [$iterm getNet]
  }
}

proc tree_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

# EARLY BRANCH
# The divider registers take clk_core from a buffer of their own on the port
# net, ahead of every tree buffer. The test inputs of the muxes are
# connected after the balance.
set divider_pins {}
foreach entry [lrange $early_pins 0 1] {
  [lindex $entry 0] connect $port_net
  lappend divider_pins [get_pins [[lindex $entry 0] getName]]
}
insert_buffer -buffer_cell $clock_divider_buffer -net [get_nets [$port_net getName]] \
  -load_pins $divider_pins -location [list [microns $cluster_x] [microns $cluster_y]] \
  -buffer_name clkbuf_divider -net_name clk_divider

# MACRO CLOCK PINS
# Each macro clock pin gets a buffer of its own at the pin, fed from the
# parent net of the nearest leaf of its old clock net. The leaf buffers are
# sized for their registers, and a macro clock pin on one of them broke the
# clock slew limit.
proc nearest_leaf_driver {sinks x y} {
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
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  return $best
}

# The macros are clocked some levels above their nearest leaf. A macro
# input needs 50 ps of hold and its output launches the longest paths, so
# an early macro clock serves both; the input setup paths are short.
set macro_clock_levels 2

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A CLK}} {
      return [$iterm getNet]
    }
  }
  error "cts: [$inst getName] has no clock input"
}

# The climb passes only tree buffers, so a gated macro stays behind its gate.
proc tree_parent {inst levels} {
  set parent [clock_input $inst]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set above [$driver getInst]
    if {![string match BUF* [[$above getMaster] getName]] || [$above getName] eq "clkbuf_port"} {
      break
    }
    set parent [clock_input $above]
  }
  return $parent
}

foreach entry $macro_pins {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf_driver [dict get $leaf_probe $net_name] $x $y]
  if {$leaf eq "NULL"} {
    error "cts: no leaf found for [[$iterm getInst] getName]"
  }
  set parent [tree_parent $leaf $macro_clock_levels]
  $iterm connect $parent
  insert_buffer -buffer_cell $clock_macro_buffer -net [get_nets [$parent getName]] \
    -load_pins [get_pins [$iterm getName]] -location [list [microns $x] [microns $y]] \
    -buffer_name clkbuf_macro -net_name clk_macro
}

detailed_placement

# BALANCE CLK_CORE AGAINST THE DIVIDED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

proc mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[lindex $means 1] * 1e12}]
}

foreach clock {clk_core clk_half clk_qtr} {
  set mean($clock) [mean_latency $clock]
  puts [format "cts: %s mean register latency %.0f ps before balancing" $clock $mean($clock)]
}
set lag [expr {max($mean(clk_half), $mean(clk_qtr)) - $mean(clk_core)}]

# Whichever side is early gets delay buffers: the clk_core tree behind the
# port buffer, or the two divider registers on the port net. They go in one
# at a time, measured after each, since the first buffer's delay was no
# guide to the next ones.
proc delay_loads {pins} {
  set net [get_nets -of_objects [lindex $pins 0]]
  insert_buffer -buffer_cell $::clock_delay_buffer -net $net -load_pins $pins \
    -buffer_name clkdelay -net_name clk_delay
}

proc divided_lag {} {
  return [expr {max([mean_latency clk_half], [mean_latency clk_qtr]) - [mean_latency clk_core]}]
}

set divider_pins [get_pins clkbuf_divider*/A]
if {$lag > 0} {
  set side clk_core
  set sign 1
  set pins [tree_loads $tree_net]
} else {
  set side divider
  set sign -1
  set pins $divider_pins
}
set clock_delay_limit 12
set added 0
while {$sign * $lag > $clock_delay_step / 2 && $added < $clock_delay_limit} {
  delay_loads $pins
  incr added
  estimate_parasitics -placement
  set lag [divided_lag]
}
puts [format "cts: %d delay buffers ahead of the %s side, %.0f ps left" $added $side $lag]

# TEST CLOCK TAP
# In shift, clk_core reaches the divided trees through the test inputs of the
# muxes, which skips the divider register and its buffer. The test inputs
# move along the delay chain to the net whose arrival is nearest that of the
# generated clocks, so that shift keeps the balance of the functional mode.
proc arrival_at {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
      lappend found $time
    }
  }
  return [expr {[tcl::mathfunc::max {*}$found] * 1e12}]
}

estimate_parasitics -placement
set divided_start [arrival_at u_clocking/u_divider/u_half_buf/Y clk_half]
set test_net $port_net
set test_error [expr {abs([arrival_at u_clocking/u_divider/u_half_reg/CLK clk_core] - $divided_start)}]
set net $tree_net
while {1} {
  set loads [tree_loads $net]
  if {[llength $loads] != 1} {
    break
  }
  set next [get_cells -of_objects [lindex $loads 0]]
  if {![string match clkdelay* [get_full_name $next]]} {
    break
  }
  set output [get_pins -of_objects $next -filter "direction == output"]
  set error [expr {abs([arrival_at [get_full_name $output] clk_core] - $divided_start)}]
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $output]]]
  if {$error < $test_error} {
    set test_net $net
    set test_error $error
  }
}
# The muxes hang on the chain behind a buffer of their own, since their
# long wire on a chain net delayed every clk_core register behind it.
set test_pins {}
foreach entry [lrange $early_pins 2 end] {
  [lindex $entry 0] connect $test_net
  lappend test_pins [get_pins [[lindex $entry 0] getName]]
}
set tap_driver [[$test_net getFirstOutput] getInst]
lassign [$tap_driver getLocation] tap_x tap_y
estimate_parasitics -placement
insert_buffer -buffer_cell $clock_macro_buffer -net [get_nets [$test_net getName]] \
  -load_pins $test_pins -location [list [microns $tap_x] [microns $tap_y]] \
  -buffer_name clkbuf_test -net_name clk_test

# The tree builder moves each test clock mux toward its tree, which leaves a
# long wire to its test input.
estimate_parasitics -placement
repair_clock_nets
puts [format "cts: test clock inputs on %s, %.0f ps from the generated clocks" [$test_net getName] $test_error]

detailed_placement
estimate_parasitics -placement

# LEAF BALANCE
# The tree builder balances each tree net on its own, so the registers behind
# the clock gates and the leaves of the three synchronous trees spread over
# about 160 ps. Each leaf driver whose registers arrive early gets delay
# buffers at its clock input, up to a target common to the three clocks.
proc leaf_latencies {} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ni {clk_core clk_half clk_qtr}} {
      continue
    }
    dict for {pin corners} $pins {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set register [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $::east_registers [$register getName]]} {
        continue
      }
      dict lappend groups [[$driver getInst] getName] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  return $groups
}

proc clock_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

# The east output registers are left out, since the word outputs count
# their budget from the clk_half pin and every picosecond of their clock
# latency comes off it.
set east_registers {}
foreach port [get_ports {pcs_data* pcs_ctrl* pcs_valid}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set east_registers [$inst getName] 1
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
puts "cts: [dict size $east_registers] east output registers left out of the leaf balance"

# The buffers go in by the database, since insert_buffer took about a second
# each here.
set leaf_index 0
proc balance_leaves {target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added 0
  dict for {name times} [leaf_latencies] {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set deficit [expr {$target - $mean}]
    set inst [$block findInst $name]
    set input [clock_input_pin $inst]
    if {$deficit < $::clock_leaf_resolution || $input eq "NULL"} {
      continue
    }
    # A driver that also feeds other tree cells, or the divider, is no leaf.
    set loads 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
      }
    }
    if {$loads != [llength $times] || [string match u_clocking* $name] || [string match clkbuf_divider* $name]} {
      continue
    }
    # The largest delay cell that does not overshoot goes first.
    set chain {}
    while {$deficit >= $::clock_leaf_resolution} {
      foreach {cell delay} $::clock_leaf_cells {
        if {$delay <= $deficit + $::clock_leaf_resolution} {
          lappend chain $cell
          set deficit [expr {$deficit - $delay}]
          break
        }
      }
    }
    lassign [$inst getLocation] x y
    foreach cell $chain {
      set net [$input getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $cell] "clkleaf_$::leaf_index"]
      set leaf_net [odb::dbNet_create $block "clk_leaf_$::leaf_index"]
      $leaf_net setSigType CLOCK
      $input disconnect
      $input connect $leaf_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr ::leaf_index
      incr added
    }
  }
  return $added
}

proc leaf_spread {label} {
  set all {}
  dict for {name times} [leaf_latencies] {
    lappend all {*}$times
  }
  set all [lsort -real $all]
  set count [llength $all]
  puts [format "cts: %s: register latency of the synchronous clocks %.0f to %.0f ps, 5%% %.0f, 95%% %.0f" \
    $label [lindex $all 0] [lindex $all end] [lindex $all [expr {$count / 20}]] [lindex $all [expr {$count * 19 / 20}]]]
  return [lindex $all [expr {int($count * $::clock_leaf_target)}]]
}

set leaf_target [leaf_spread "before the leaf balance"]
foreach pass {1 2} {
  set added [balance_leaves $leaf_target]
  detailed_placement
  estimate_parasitics -placement
  leaf_spread "after pass $pass, $added delay buffers"
}

foreach clock {clk_core clk_half clk_qtr ring_clk} {
  puts [format "cts: %s mean register latency %.0f ps" $clock [mean_latency $clock]]
}
puts [format "cts: setup %.0f ps, hold %.0f ps at SS" [sta::worst_slack -max] [sta::worst_slack -min]]

write_stage 9_cts

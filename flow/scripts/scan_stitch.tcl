source [file join [file dirname [info script]] views.tcl]

# The chains are stitched by location after global placement, and stitched
# again after the clock tree so that each link joins registers of one leaf
# of the tree where it can. scan_order.tcl sets scan_after_tree.
if {![info exists scan_after_tree]} {
  set scan_after_tree 0
}
if {$scan_after_tree} {
  read_stage 9_cts
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  estimate_parasitics -placement
  set script_name scan_order
} else {
  read_stage 7_global_place
  set script_name scan_stitch
}

set db [ord::get_db]
set block [ord::get_db_block]

# Follows an input port's net through a port buffer to the net that the
# logic sees.
proc logic_net {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# The input pin that feeds an output port, through its port buffer.
proc port_driver_pin {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }
  return {}
}

# Whether a pin is driven from a port through buffers only.
proc driven_from {iterm bterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {$bterm in [$net getBTerms]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc remove_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# CLOCK DOMAINS
# A flop's domain is the functional clock at its clock pin, from the SDC.
set domain {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] > 0} {
    set names [lsort [lmap clock $clocks {get_full_name $clock}]]
    dict set domain [[[sta::sta_to_db_pin $pin] getInst] getName] [join $names +]
  }
}

# SCAN FLOPS
# A synchronizer's two stages travel together, first stage first, so that no
# chain ends on a first stage and the first stage feeds only its own second
# stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set second_stage {}
foreach inst $flops {
  if {[regexp {^(.*sync[^./\\]*(\\?/|\.))u_stage1$} [$inst getName] -> prefix]} {
    set partner [$block findInst ${prefix}u_stage2]
    if {$partner ne "NULL"} {
      dict set second_stage [$inst getName] $partner
    }
  }
}
set followers [dict values $second_stage]
set follower_names [lmap inst $followers {$inst getName}]

# ORDER
# Each domain is swept in horizontal bands, alternating direction. The band
# height sqrt(3 / density) balances the x step against the y jitter within a
# band. After the tree the unit of the sweep is a leaf: the registers on one
# clock net stay together, ordered by the same sweep inside the leaf, so
# that only the links between leaves see the skew of the tree.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return unclocked
  }
  return [$net getName]
}

set units {}
foreach inst $flops {
  if {$inst in $followers} {
    continue
  }
  set name [$inst getName]
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  set clock unclocked
  if {[dict exists $domain $name]} {
    set clock [dict get $domain $name]
  }
  set location [$inst getLocation]
  set unit [list [microns [lindex $location 0]] [microns [lindex $location 1]] $members]
  if {$scan_after_tree} {
    dict lappend leaves [list $clock [clock_leaf $inst]] $unit
  } else {
    dict lappend units $clock $unit
  }
}

proc band_sweep {list} {
  set xs {}
  set ys {}
  foreach unit $list {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {max(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - $y_min), 1.0)}]
  set band [expr {sqrt(3.0 * $area / [llength $list])}]
  set keyed {}
  foreach unit $list {
    lassign $unit x y members
    set row [expr {int(($y - $y_min) / $band)}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $members]
  }
  set members {}
  foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend members {*}[lindex $unit 2]
  }
  return $members
}

if {$scan_after_tree} {
  # A leaf whose registers lie far apart, as in the bit-sliced arrays where
  # one gate clocks a register of every slice, is not kept together: its
  # links would cross the array, and on the first pass they added half of
  # the global wire length.
  set kept 0
  dict for {key list} $leaves {
    set xs [lmap unit $list {lindex $unit 0}]
    set ys [lmap unit $list {lindex $unit 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $scan_leaf_span} {
      foreach unit $list {
        dict lappend units [lindex $key 0] $unit
      }
      continue
    }
    set count [llength $list]
    dict lappend units [lindex $key 0] [list [expr {[tcl::mathop::+ {*}$xs] / $count}] \
      [expr {[tcl::mathop::+ {*}$ys] / $count}] [band_sweep $list]]
    incr kept
  }
  puts "$script_name: [dict size $leaves] leaves, $kept kept together"
}

# The sequence starts and ends on synchronous domains, so that no scan port
# meets a ring_clk flop in functional timing: the few ring_clk flops sit
# inside the first chains.
set domain_order {}
foreach clock {clk_core ring_clk clk_qtr clk_half} {
  if {[dict exists $units $clock]} {
    lappend domain_order $clock
  }
}
foreach clock [lsort [dict keys $units]] {
  if {$clock ni $domain_order} {
    lappend domain_order $clock
  }
}

set sequence {}
foreach clock $domain_order {
  foreach inst [band_sweep [dict get $units $clock]] {
    lappend sequence [list $inst $clock]
  }
}

# CHAINS
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {round(($chain + 1) * double($total) / $scan_chains)}]
  # Never split a synchronizer pair, nor end on a ring_clk flop.
  while {$end < $total && ([[lindex $sequence $end 0] getName] in $follower_names ||
                           [lindex $sequence [expr {$end - 1}] 1] eq "ring_clk")} {
    incr end
  }
  lappend chains [lrange $sequence $start [expr {$end - 1}]]
  set start $end
}

# UNSTITCH
# After the tree the first stitch is taken apart: every scan input is
# disconnected and the lockup latches go. A flop output that fed only the
# chain is left unconnected.
if {$scan_after_tree} {
  set freed {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend freed [[$si getNet] getName]
    $si disconnect
  }
  foreach inst [$block getInsts] {
    if {[string match u_scan_lockup_* [$inst getName]]} {
      lappend freed [[[$inst findITerm D] getNet] getName]
      set q_net [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $q_net
    }
  }
  foreach name [lsort -unique $freed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      remove_if_unloaded $net
    }
  }
}

# STITCH
set scan_en [logic_net [$block findBTerm scan_en]]
if {!$scan_after_tree} {
  set tie_net [$block findNet scan_tie_low]
  $tie_net setDoNotTouch 0
}
set latch_master [$db findMaster DLLx1_ASAP7_75t_$primary_vt]
set lockups 0
set lengths {}

set chain 0
foreach chain_flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [logic_net $scan_in]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous {}
  set previous_clock {}
  set count 0
  foreach entry $chain_flops {
    lassign $entry inst clock
    if {$previous ne {} && $clock ne $previous_clock} {
      # The latch is open while the launching clock is low, so the bit
      # reaches the next tree half a cycle late and the skew between the two
      # trees cannot break hold.
      set latch [odb::dbInst_create $block $latch_master "u_scan_lockup_${chain}_$count"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_$count"]
      [$latch findITerm Q] connect $net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set se [$inst findITerm SE]
    $se disconnect
    $se connect $scan_en
    set net [output_net $inst QN]
    set previous $inst
    set previous_clock $clock
    incr count
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set buffer_input [port_driver_pin $scan_out]
  if {$buffer_input ne {}} {
    set old [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    # A port left without a buffer by the placement gets one at its pin.
    set old [$scan_out getNet]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_$primary_vt] "port_scan_out_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$scan_out getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  remove_if_unloaded $old
  lappend lengths $count
  incr chain
}

# CLOCK GATES
set gates 0
set scan_en_port [$block findBTerm scan_en]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set se [$inst findITerm SE]
    if {![driven_from $se $scan_en_port]} {
      $se disconnect
      $se connect $scan_en
      incr gates
    }
  }
}

# TIE
if {!$scan_after_tree} {
  set tie [$block findInst u_scan_tie]
  if {[llength [$tie_net getITerms]] != 1} {
    error "scan_stitch: [expr {[llength [$tie_net getITerms]] - 1}] pins still on the scan tie"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

puts "$script_name: $total scan flops in [llength $chains] chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "$script_name: domains in order: [lmap clock $domain_order {format "%s %d" $clock [llength [dict get $units $clock]]}]"
puts "$script_name: $lockups lockup latches, $gates clock gates moved to scan_en"

if {$scan_after_tree} {
  detailed_placement
  write_stage 9_0_scan_order
} else {
  write_stage 8_scan_stitch
}

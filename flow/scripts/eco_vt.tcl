source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# SETUP AND HOLD BY THRESHOLD SWAP ON THE ROUTED WIRES
# The cells on the failing paths take the SLVT flavour of the same cell,
# whose pins lie where the old ones did, so the wires stay as routed. The
# kit's Liberty has no footprints, so the resizer can't be held to this,
# and the swap is done here. Hold delay cells, clock gates and lockup
# latches keep their flavour, and a swap that breaks hold is taken back.
set eco_vt_setup_margin 3             ;# ps
set eco_vt_rounds 8

# eco_fix_vt runs this script again on the database of eco_fix, with its
# own input, extraction and output.
if {![info exists vt_stage]} {
  set vt_stage eco_vt
  set vt_input 11_3_eco_route
  set vt_spef eco_after.spef
  set vt_output 11_4_eco_vt
}

set ::clock_tree_built 1
read_stage_corners $vt_input
set block [ord::get_db_block]

# The wires are those of the routing stage before, whose extraction is read
# here. An extraction in this session would drop the router's patch wires
# from the database that it writes.
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/$vt_spef
}

# Worst hold with scan_en low, and with it free apart from the paths from
# the scan_en port to SE pins.
proc hold_slack {} {
  set worst [sta::worst_slack -min]
  foreach miss [hold_misses] {
    set worst [expr {min($worst, [lindex $miss 0])}]
  }
  return $worst
}

# The pins of a path run from its endpoint back through the launching
# register into the clock tree, which is left out. Path end properties
# crashed the timer here, so the path's own methods are used. Cells are
# kept as objects, since their names hold brackets.
proc path_cells {ends {skip_end 0}} {
  set cells {}
  foreach end $ends {
    set pins [[$end path] pins]
    if {$skip_end} {
      set pins [lrange $pins 1 end]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      dict set cells [get_cells -of_objects $pin] 1
      if {[string match */CLK [get_full_name $pin]] || [string match */clk [get_full_name $pin]]} {
        break
      }
    }
  }
  return [dict keys $cells]
}

proc fast_flavour {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^(HB|ICG|DLL)} $master]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
    return ""
  }
  set fast [get_lib_cells -quiet */${base}SL]
  if {[llength $fast] == 0} {
    return ""
  }
  return [get_name [lindex $fast 0]]
}

proc slow_flavour {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^(HB|ICG|DLL)} $master]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
    return ""
  }
  set slow [get_lib_cells -quiet */${base}[dict get {SL L L R} $flavour]]
  if {[llength $slow] == 0} {
    return ""
  }
  return [get_name [lindex $slow 0]]
}

# Hold paths from the scan_en port to SE pins exist only while scan_en is
# free, and no sign-off mode has them. A path end is read before the timing
# changes again, since it does not outlive an update. The capturing
# register is left out, since a slower one needs more hold.
proc hold_misses {} {
  set misses {}
  foreach state {low free} {
    if {$state eq "free"} {
      unset_case_analysis [get_ports scan_en]
    }
    foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
      if {![string match */SE [get_full_name [[$end path] pin]]]} {
        lappend misses [list [expr {1e12 * [$end slack]}] [path_cells [list $end] 1]]
      }
    }
    set_case_analysis 0 [get_ports scan_en]
  }
  return $misses
}

proc miss_cells {misses} {
  set cells {}
  foreach miss $misses {
    foreach cell [lindex $miss 1] {
      dict set cells $cell 1
    }
  }
  return [dict keys $cells]
}

set_case_analysis 0 [get_ports scan_en]
set hold_before [hold_slack]
puts [format "$vt_stage: routed: func setup %.0f ps, TNS %.0f ps, hold %.0f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $hold_before]

set swapped {}
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $eco_vt_setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  set count 0
  foreach cell [path_cells $ends] {
    set fast [fast_flavour $cell]
    if {$fast eq ""} {
      continue
    }
    dict set swapped $cell [get_property $cell ref_name]
    replace_cell $cell $fast
    incr count
  }
  puts [format "$vt_stage: round %d: %d endpoints under %d ps, %d cells swapped, setup %.0f ps" \
    $round [llength $ends] $eco_vt_setup_margin $count [sta::worst_slack -max]]
  if {$count == 0} {
    break
  }
}

# A swapped cell on a path that misses hold goes back.
set restored 0
foreach cell [miss_cells [hold_misses]] {
  if {[dict exists $swapped $cell]} {
    replace_cell $cell [dict get $swapped $cell]
    dict unset swapped $cell
    incr restored
  }
}

# HOLD BY SLOWER FLAVOURS
# The cells of the paths that miss hold take the next slower flavour, one
# step a round. A cell on a path that then misses setup below the floor
# goes back and stays.
set setup_floor [expr {min([sta::worst_slack -max], 0)}]
set slowed {}
set kept {}
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
  set misses [hold_misses]
  if {[llength $misses] == 0} {
    break
  }
  set count 0
  foreach cell [miss_cells $misses] {
    if {[dict exists $kept $cell]} {
      continue
    }
    set slow [slow_flavour $cell]
    if {$slow eq ""} {
      continue
    }
    if {![dict exists $slowed $cell]} {
      dict set slowed $cell [get_property $cell ref_name]
    }
    replace_cell $cell $slow
    incr count
  }
  set back 0
  set late [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
              -slack_max [expr {$setup_floor - 0.5}]]
  foreach cell [path_cells $late] {
    if {[dict exists $slowed $cell] && ![dict exists $kept $cell]} {
      replace_cell $cell [dict get $slowed $cell]
      dict set kept $cell 1
      incr back
    }
  }
  puts [format "$vt_stage: hold round %d: %d endpoints under 0 ps, %d cells slowed, %d back for setup, hold %.0f ps, setup %.0f ps" \
    $round [llength $misses] $count $back [hold_slack] [sta::worst_slack -max]]
  if {$count == 0} {
    break
  }
}

# If the slower cells left hold worse than before, they all go back.
set hold_after [hold_slack]
if {$hold_after < $hold_before} {
  dict for {cell master} $slowed {
    if {![dict exists $kept $cell]} {
      replace_cell $cell $master
    }
  }
  puts [format "$vt_stage: hold %.0f ps after the slower cells against %.0f ps before, so they go back" $hold_after $hold_before]
  set slowed {}
  set kept {}
}

set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "$vt_stage: %d cells faster, %d taken back for hold, %d slower: func setup %.0f ps, TNS %.0f ps, hold %.0f ps, SLVT %.2f%% of cells" \
  [dict size $swapped] $restored [expr {[dict size $slowed] - [dict size $kept]}] [sta::worst_slack -max] [sta::total_negative_slack -max] [hold_slack] \
  [expr {100.0 * $slvt / [llength [$block getInsts]]}]]
unset_case_analysis [get_ports scan_en]

write_stage $vt_output

source [file join [file dirname [info script]] views.tcl]

# SETUP AT SIGN-OFF'S READING, BY THRESHOLD SWAPS ON THE ROUTED WIRES
# Sign-off times one corner a session, and its port budgets take their
# reference registers from at_mean_arrival (sdc.tcl), which reads the clock
# arrivals as they stand when the constraints are read. The stages before
# this one read the constraints before the parasitics, so their port budgets
# rest on estimated clock arrivals, and they load the slow and fast corners
# together. On eco-9's database (runs/eco-10.rst) eco_fix_vt read setup at
# -24 ps and a fresh two-corner session -34 ps, where one SS session that
# reads the extraction first gives sign-off's figures to the tenth of a ps:
# setup -19.9 ps on 11 endpoints, TNS -43.5 ps, hold +0.1 ps.
#
# So this stage reads as sign-off does, at SS in the functional mode with
# scan_en and test_mode low, and swaps flavours only (the kit's flavours of
# a cell have the same pins, so the wires stay as routed):
#   1. cells of the data paths under the margin take their SLVT flavour, as
#      in eco_vt; those on a path that then misses hold go back;
#   2. hold delay cells on paths still under the margin take the next
#      faster flavour, one at a time, each kept only if setup gains and hold
#      stays at or above the lower of its figure before and the floor;
#   3. paths still failing get clock skew from the leaf ends of their clock
#      paths: the driver of the capturing register's clock pin and the
#      delay cells in front of it that drive nothing else take the next
#      slower flavour, those of the launching register the next faster one.
#      Each swap is kept only if the total negative slack gains (or, with
#      none left, the worst slack), the worst slack does not fall, hold
#      keeps the rule of step 2 and the clock pins of that leaf stay under
#      the slew bound. No leaf that clocks a port register (a port on its
#      D, SI or output net through buffers and inverters) is touched, since
#      sign-off bounds the skew of the port registers;
#   4. child sessions read the result at TT and FF in the functional mode
#      and at SS, TT and FF under the shift constraints (eco_close_check),
#      and a swap on a path under their hold floor goes back.
# Hold with scan_en free is read here as well, so that the scan links keep
# their hold.
set close_setup_margin 2              ;# ps
set close_hold_floor 2                ;# ps
set close_clock_slew 50               ;# ps at SS on a leaf's register clock pins
set close_rounds 6
set close_clock_depth 3               ;# cells from a register clock pin up
set close_check_floor 1               ;# ps of hold in the child sessions
# Times and slews read from the timer are in the kit's unit (ps); a path
# end's slack is in seconds.

source [file join [file dirname [info script]] eco_close_read.tcl]
close_read $pnr_dir/11_8_eco_shift_vt.odb SS func
set block [ord::get_db_block]

# Hold with scan_en low, and with it free apart from the paths from the
# scan_en port to SE pins, which no sign-off mode has.
proc close_hold {} {
  set worst [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 10] {
    if {![string match */SE [get_full_name [[$end path] pin]]]} {
      set worst [expr {min($worst, 1e12 * [$end slack])}]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $worst
}

proc close_setup {} {
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Path ends under the margin, as {slack endpoint-pin launch-clock-pin data-cells}.
# The launch clock pin is empty for a path from a port.
proc close_failing {} {
  set out {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                 -slack_max $::close_setup_margin] {
    set pins [[$end path] pins]
    set cells {}
    set launch ""
    foreach pin [lrange $pins 1 end] {
      if {[get_property $pin is_port]} {
        break
      }
      set name [get_full_name $pin]
      if {[string match */CLK $name]} {
        set launch $name
        break
      }
      lappend cells [get_cells -of_objects $pin]
    }
    lappend out [list [expr {1e12 * [$end slack]}] [get_full_name [lindex $pins 0]] $launch $cells]
  }
  return $out
}

proc close_flavour {cell step} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set order {R L SL}
  set next [expr {[lsearch $order $flavour] + $step}]
  if {$next < 0 || $next >= [llength $order]} {
    return ""
  }
  set other [get_lib_cells -quiet */${base}[lindex $order $next]]
  if {[llength $other] == 0} {
    return ""
  }
  return [get_name [lindex $other 0]]
}

# 1. DATA PATH CELLS TO SLVT
set hold_before [close_hold]
lassign [close_setup] wns_before tns_before
puts [format "eco_close: read: func setup %.1f ps, TNS %.1f ps, hold %.1f ps" $wns_before $tns_before $hold_before]
set hold_bound [expr {min($hold_before, $close_hold_floor)}]
set swapped {}
for {set round 0} {$round < $close_rounds} {incr round} {
  set count 0
  foreach fail [close_failing] {
    foreach cell [lindex $fail 3] {
      if {[regexp {^(HB|ICG|DLL)} [get_property $cell ref_name]]} {
        continue
      }
      set fast [close_flavour $cell 1]
      if {$fast eq "" || ![string match *_SL $fast]} {
        set fast [close_flavour $cell 2]
      }
      if {$fast eq ""} {
        continue
      }
      if {![dict exists $swapped [get_full_name $cell]]} {
        dict set swapped [get_full_name $cell] [get_property $cell ref_name]
      }
      replace_cell $cell $fast
      incr count
    }
  }
  lassign [close_setup] wns tns
  puts [format "eco_close: data round %d: %d cells faster, setup %.1f ps, TNS %.1f ps" $round $count $wns $tns]
  if {$count == 0} {
    break
  }
}
# Swapped cells on paths that miss hold go back. A path end does not
# outlive a timing update, so its cells are read before scan_en is held
# again.
set back 0
unset_case_analysis [get_ports scan_en]
set miss_cells {}
foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
               -slack_max $hold_bound] {
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set miss_cells [get_full_name $cell] $cell
  }
}
set_case_analysis 0 [get_ports scan_en]
dict for {name cell} $miss_cells {
  if {[dict exists $swapped $name]} {
    replace_cell $cell [dict get $swapped $name]
    dict unset swapped $name
    incr back
  }
}
puts [format "eco_close: %d data cells faster, %d back for hold, setup %.1f ps, hold %.1f ps" \
  [dict size $swapped] $back [sta::worst_slack -max] [close_hold]]

# Tries one swap and keeps it if setup gains and hold keeps its bound.
proc close_try {cell master kind} {
  lassign [close_setup] wns tns
  set old [get_property $cell ref_name]
  replace_cell $cell $master
  lassign [close_setup] wns_new tns_new
  set why ""
  set gain [expr {$tns_new > $tns + 0.05 || ($tns == 0 && $wns_new > $wns + 0.2)}]
  if {!($gain && $wns_new >= $wns - 0.05)} {
    set why [format "setup %.1f ps, TNS %.1f ps" $wns_new $tns_new]
  } else {
    set hold [close_hold]
    if {$hold < $::hold_bound} {
      set why [format "hold %.1f ps" $hold]
    } elseif {$kind eq "clock" && ![close_leaf_slew_ok $cell]} {
      set why "clock pin slew"
    }
  }
  if {$why ne ""} {
    replace_cell $cell $old
    puts "eco_close: $kind [get_full_name $cell] $old -> $master not kept: $why"
    return 0
  }
  puts [format "eco_close: %s %s %s -> %s: setup %.1f ps, TNS %.1f ps" \
    $kind [get_full_name $cell] $old $master $wns_new $tns_new]
  lappend ::close_kept [list $kind [get_full_name $cell] $old $master]
  return 1
}
set close_kept {}

# 2. HOLD DELAY CELLS ON FAILING PATHS
set tried {}
foreach fail [close_failing] {
  foreach cell [lindex $fail 3] {
    set name [get_full_name $cell]
    if {![string match HB* [get_property $cell ref_name]] || [dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set fast [close_flavour $cell 1]
    if {$fast ne ""} {
      close_try $cell $fast hold_cell
    }
  }
}

# 3. CLOCK SKEW AT THE LEAVES
# The register clock pins that a cell of the tree reaches, through buffers
# and inverters only.
proc close_leaf_pins {cell} {
  set pins {}
  set front [list $cell]
  while {[llength $front] > 0} {
    set next {}
    foreach c $front {
      set out [get_pins -of_objects $c -filter "direction == output"]
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        set lc [get_cells -of_objects $load]
        if {[string match */CLK [get_full_name $load]]} {
          lappend pins $load
        } elseif {[llength [get_pins -of_objects $lc -filter "direction == input"]] == 1} {
          lappend next $lc
        }
      }
    }
    set front $next
  }
  return $pins
}

proc close_leaf_slew_ok {cell} {
  foreach pin [close_leaf_pins $cell] {
    if {[get_property $pin slew_max] > $::close_clock_slew} {
      return 0
    }
  }
  return 1
}

# A register with a port on its D or SI net, or on the net of its output,
# through buffers and inverters only (port buffers, hold cells).
proc close_single_input {cell} {
  return [expr {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1}]
}

proc close_port_upstream {net depth} {
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[close_single_input $cell]} {
      set in [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      if {$in ne "" && [close_port_upstream $in [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc close_port_downstream {net depth} {
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[close_single_input $cell]} {
      set out [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$out ne "" && [close_port_downstream $out [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc close_port_register {clock_pin} {
  set cell [get_cells -of_objects [get_pins $clock_pin]]
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in {D SI} && [close_port_upstream $net 4]} {
      return 1
    }
    if {[get_property $pin direction] eq "output" && [close_port_downstream $net 4]} {
      return 1
    }
  }
  return 0
}

proc close_leaf_touches_ports {cell} {
  foreach pin [close_leaf_pins $cell] {
    if {[close_port_register [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

set tried {}
for {set round 0} {$round < $close_rounds} {incr round} {
  set kept 0
  foreach fail [close_failing] {
    lassign $fail slack end_pin launch_pin
    set end_cell [get_cells -of_objects [get_pins $end_pin]]
    set sides [list [get_full_name $end_cell]/CLK -1]
    if {$launch_pin ne ""} {
      lappend sides $launch_pin 1
    }
    foreach {clock_pin step} $sides {
      foreach cell [close_leaf_cells $clock_pin] {
        set name [get_full_name $cell]
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        if {[close_leaf_touches_ports $cell]} {
          puts "eco_close: clock $name not tried: its leaf clocks a port register"
          continue
        }
        set master [close_flavour $cell $step]
        if {$master ne ""} {
          incr kept [close_try $cell $master clock]
        }
      }
    }
  }
  lassign [close_setup] wns tns
  puts [format "eco_close: clock round %d: %d swaps kept, setup %.1f ps, TNS %.1f ps" $round $kept $wns $tns]
  if {$kept == 0} {
    break
  }
}

# 4. THE OTHER CORNERS AND THE SHIFT MODE
# This session holds SS and the functional constraints only. Child
# sessions read the swapped database at TT and FF in the functional mode
# and at SS, TT and FF under the shift constraints, each as sign-off does,
# and list the cells of every path under the hold floor there. A swapped
# cell among them goes back, and the check runs again until none does.
set close_checks {func TT func FF shift SS shift TT shift FF}
set check_dir $pnr_dir/eco_close
file mkdir $check_dir
set close_scripts [file dirname [file normalize [info script]]]
proc close_check {round} {
  set odb $::check_dir/check.odb
  write_db $odb
  set threads [expr {max(1, $::env(NUM_CORES) / 5)}]
  set commands {}
  foreach {mode corner} $::close_checks {
    set out $::check_dir/check_${mode}_${corner}.tsv
    file delete $out
    lappend commands "env CLOSE_DB=$odb CLOSE_MODE=$mode CLOSE_CORNER=$corner CLOSE_HOLD_FLOOR=$::close_check_floor CLOSE_OUT=$out openroad -no_splash -exit -threads $threads $::close_scripts/eco_close_check.tcl > $::check_dir/check_${mode}_${corner}.log 2>&1 &"
  }
  lappend commands wait
  exec sh -c [join $commands \n]
  set cells {}
  foreach {mode corner} $::close_checks {
    set out $::check_dir/check_${mode}_${corner}.tsv
    if {![file exists $out]} {
      error "eco_close: the $mode $corner check wrote no list; see $::check_dir/check_${mode}_${corner}.log"
    }
    set file [open $out]
    set ended 0
    foreach line [split [read $file] \n] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        M {
          puts [format "eco_close: check %d, %s %s: setup %.1f ps, hold %.1f ps, %d path ends under %s ps" \
            $round $mode $corner [lindex $fields 3] [lindex $fields 4] [lindex $fields 5] $::close_check_floor]
        }
        C { dict set cells [lindex $fields 1] 1 }
        E { set ended 1 }
        "" {}
        default { error "eco_close: unread line in $out: $line" }
      }
    }
    close $file
    if {!$ended} {
      error "eco_close: $out is incomplete"
    }
  }
  file delete $odb
  return [dict keys $cells]
}

for {set round 0} {$round < $close_rounds} {incr round} {
  set back 0
  foreach name [close_check $round] {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      continue
    }
    if {[dict exists $swapped $name]} {
      replace_cell $cell [dict get $swapped $name]
      dict unset swapped $name
      incr back
    }
    set index [lsearch -index 1 -exact $close_kept $name]
    if {$index >= 0} {
      replace_cell $cell [lindex $close_kept $index 2]
      set close_kept [lreplace $close_kept $index $index]
      incr back
    }
  }
  lassign [close_setup] wns tns
  puts [format "eco_close: check %d: %d swaps back, setup %.1f ps, TNS %.1f ps" $round $back $wns $tns]
  if {$back == 0} {
    break
  }
  if {$round == $close_rounds - 1} {
    error "eco_close: swaps still went back after $close_rounds checks"
  }
}

# The swaps of steps 2 and 3, for the record.
set file [open $pnr_dir/logs/eco_close_swaps.tsv w]
foreach item $close_kept {
  puts $file [join $item \t]
}
close $file

set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
lassign [close_setup] wns tns
set fails [llength [close_failing]]
puts [format "eco_close: %d data cells faster, %d hold cells and %d clock cells swapped: func setup %.1f ps, TNS %.1f ps, %d endpoints under %d ps, hold %.1f ps, SLVT %.2f%% of cells" \
  [dict size $swapped] [llength [lsearch -all -index 0 $close_kept hold_cell]] \
  [llength [lsearch -all -index 0 $close_kept clock]] $wns $tns $fails $close_setup_margin \
  [close_hold] [expr {100.0 * $slvt / [llength [$block getInsts]]}]]

write_stage 11_9_eco_close

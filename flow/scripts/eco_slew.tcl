source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# SLEW BY THRESHOLD SWAP ON THE ROUTED WIRES
# Every route of the whole block draws the long nets again, so the pins that
# a route leaves over a slew limit are mended here without new cells: the
# cell that drives the slow pin takes a faster flavour of the same cell,
# whose pins lie where the old ones did, and the wires stay as routed. On
# eco-5 sign-off found 258 data pins over 320 ps, driven in part by RVT
# buffers of the scan enable tree (BUFx16f and BUFx24), and 22 register
# clock pins over 60 ps at TT behind gate clones and split buffers
# (runs/eco-5.rst). Clock gates and clock buffers may be swapped here; hold
# delay cells and lockup latches keep their flavour. eco_slew_vt then
# repairs setup and hold on the swapped cells, as eco_vt does.
set slew_data_limit 300               ;# ps at SS and FF; the library limit is 320 ps
set slew_clock_limit 70               ;# ps at SS; sign-off's limit is 60 ps at TT, which read 0.82 of SS on eco-3a
set slew_rounds 2                     ;# RVT to LVT to SLVT

set ::clock_tree_built 1
read_stage_corners 11_6_eco_fix_vt
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/eco_fix.spef
}
set_case_analysis 0 [get_ports scan_en]

# Pins over a limit, as the timer's design rule report gives them. Data
# pins are those of the report; register clock pins are read one by one,
# since the report's limit is the data limit.
proc data_pins_over {limit} {
  set_max_transition $limit [current_design]
  set report $::pnr_dir/logs/eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set_max_transition 320 [current_design]
  set file [open $report]
  set pins {}
  set lines 0
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      dict set pins $name $slew
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_slew: unread line of the slew report: $line"
    }
  }
  close $file
  return $pins
}

proc clock_pins_over {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} {
        dict set pins [get_full_name $pin] $slew
      }
    }
  }
  return $pins
}

proc faster {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^(HB|DLL)} $master]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavour]} {
    return ""
  }
  set fast [get_lib_cells -quiet */${base}[dict get {R L L SL} $flavour]]
  if {[llength $fast] == 0} {
    return ""
  }
  return [get_name [lindex $fast 0]]
}

# The cell that drives a pin's net, if one cell does.
proc driver_cell {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects $drivers]
}

proc report_slew {label} {
  set data [data_pins_over $::slew_data_limit]
  set clock [clock_pins_over $::slew_clock_limit]
  set worst_data 0
  dict for {name slew} $data {
    set worst_data [expr {max($worst_data, $slew)}]
  }
  set worst_clock 0
  dict for {name slew} $clock {
    set worst_clock [expr {max($worst_clock, $slew)}]
  }
  puts [format "eco_slew: %s: %d data pins over %d ps (worst %.0f), %d register clock pins over %d ps (worst %.0f), func setup %.0f ps, hold %.0f ps" \
    $label [dict size $data] $::slew_data_limit $worst_data [dict size $clock] $::slew_clock_limit $worst_clock \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  return [list $data $clock]
}

set swapped 0
set stuck {}
for {set round 0} {$round < $slew_rounds} {incr round} {
  lassign [report_slew "round $round"] data clock
  set drivers {}
  foreach name [concat [dict keys $data] [dict keys $clock]] {
    set cell [driver_cell $name]
    if {$cell ne ""} {
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set count 0
  dict for {name cell} $drivers {
    set fast [faster $cell]
    if {$fast eq ""} {
      dict set stuck $name [get_property $cell ref_name]
      continue
    }
    replace_cell $cell $fast
    incr count
  }
  incr swapped $count
  if {$count == 0} {
    break
  }
}
report_slew "after $swapped swaps"
puts "eco_slew: [dict size $stuck] drivers of slow pins with no faster flavour, such as [lrange [dict keys $stuck] 0 4]"
unset_case_analysis [get_ports scan_en]

write_stage 11_7_eco_slew

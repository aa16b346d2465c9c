source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] corners_typ.tcl]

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
# Register clock pins are read at TT, where sign-off reads them
# (corners_typ.tcl).
set slew_data_limit 300               ;# ps at SS and FF; the library limit is 320 ps
set slew_clock_limit 58               ;# ps at TT; sign-off's limit is 60 ps at TT
set slew_rounds 2                     ;# RVT to LVT to SLVT

set ::clock_tree_built 1
read_stage_three_corners 11_6_eco_fix_vt
set block [ord::get_db_block]
foreach corner {slow fast typ} {
  read_spef -corner $corner $pnr_dir/logs/eco_fix.spef
}
set_case_analysis 0 [get_ports scan_en]

# Data pins over the limit at SS or FF, the worse of the two.
proc data_pins_over {limit} {
  set_max_transition $limit [current_design]
  set pins {}
  foreach corner {slow fast} {
    dict for {name item} [corner_pins_over $corner $::pnr_dir/logs/eco_slew_data_$corner.rpt] {
      lassign $item pin_limit slew
      if {$pin_limit == $limit && (![dict exists $pins $name] || [dict get $pins $name] < $slew)} {
        dict set pins $name $slew
      }
    }
  }
  set_max_transition 320 [current_design]
  return $pins
}

proc clock_pins_over {limit} {
  return [typ_clock_pins_over $limit $::pnr_dir/logs/eco_slew_clock.rpt]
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
  puts [format "eco_slew: %s: %d data pins over %d ps (worst %.0f), %d register clock pins over %d ps at TT (worst %.0f), func setup %.0f ps, hold %.0f ps" \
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

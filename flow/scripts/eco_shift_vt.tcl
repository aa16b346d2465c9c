source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# SHIFT HOLD BY THRESHOLD SWAP ON THE ROUTED WIRES
# eco_vt and eco_slew_vt work under the functional constraints. This stage
# reads the shift mode's, with scan_en free as sign-off times the mode, and
# gives the cells of each path that misses hold the next slower flavour of
# the same cell, one step a round, so the wires stay as routed. Cells that
# eco_slew_vt found within its setup guard of the functional mode are left
# alone (logs/eco_setup_guard.tsv), since the functional constraints are
# not loaded here; a swap that leaves shift setup under 0 goes back. Hold
# delay cells, clock gates and lockup latches keep their flavour, and the
# capturing register is left out, since a slower one needs more hold.
set shift_vt_rounds 6

set ::clock_tree_built 1
read_stage_corners 11_7_eco_slew_vt $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/logs/eco_fix.spef
}

set guard_file $pnr_dir/logs/eco_setup_guard.tsv
if {![file exists $guard_file]} {
  error "eco_shift_vt: $guard_file is missing"
}
set guarded {}
set file [open $guard_file]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set guarded [lindex [split $line \t] 0] 1
  }
}
close $file
if {[dict size $guarded] == 0} {
  error "eco_shift_vt: $guard_file names no cell"
}

proc path_cells {ends} {
  set cells {}
  foreach end $ends {
    foreach pin [lrange [[$end path] pins] 1 end] {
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

# Paths from the scan_en port to SE pins are left out, as in eco_vt. A
# path end is read at once, since it does not outlive a timing update.
proc hold_misses {} {
  set misses {}
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    if {![string match */SE [get_full_name [[$end path] pin]]]} {
      lappend misses [path_cells [list $end]]
    }
  }
  return $misses
}

proc miss_cells {misses} {
  set cells {}
  foreach miss $misses {
    foreach cell $miss {
      dict set cells [get_full_name $cell] $cell
    }
  }
  return [dict values $cells]
}

proc late_cells {} {
  set cells {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach cell [path_cells [list $end]] {
      lappend cells $cell
    }
  }
  return $cells
}

set hold_before [sta::worst_slack -min]
set misses [hold_misses]
puts [format "eco_shift_vt: routed: shift hold %.1f ps on %d endpoints, shift setup %.1f ps" \
  $hold_before [llength $misses] [sta::worst_slack -max]]

set slowed {}
set kept {}
for {set round 0} {$round < $shift_vt_rounds} {incr round} {
  if {[llength $misses] == 0} {
    break
  }
  set count 0
  set skipped 0
  foreach cell [miss_cells $misses] {
    set name [get_full_name $cell]
    if {[dict exists $kept $name]} {
      continue
    }
    if {[dict exists $guarded $name]} {
      incr skipped
      continue
    }
    set slow [slow_flavour $cell]
    if {$slow eq ""} {
      continue
    }
    if {![dict exists $slowed $name]} {
      dict set slowed $name [list $cell [get_property $cell ref_name]]
    }
    replace_cell $cell $slow
    incr count
  }
  set back 0
  foreach cell [late_cells] {
    set name [get_full_name $cell]
    if {[dict exists $slowed $name] && ![dict exists $kept $name]} {
      replace_cell $cell [lindex [dict get $slowed $name] 1]
      dict set kept $name 1
      incr back
    }
  }
  set misses [hold_misses]
  puts [format "eco_shift_vt: round %d: %d cells slowed, %d guarded, %d back for shift setup, shift hold %.1f ps on %d endpoints" \
    $round $count $skipped $back [sta::worst_slack -min] [llength $misses]]
  if {$count == 0} {
    break
  }
}

# If the slower cells left shift hold worse than before, they all go back.
set hold_after [sta::worst_slack -min]
if {$hold_after < $hold_before} {
  dict for {name entry} $slowed {
    if {![dict exists $kept $name]} {
      replace_cell [lindex $entry 0] [lindex $entry 1]
    }
  }
  puts [format "eco_shift_vt: shift hold %.1f ps after the slower cells against %.1f ps before, so they go back" $hold_after $hold_before]
  set slowed {}
  set kept {}
}

# The cells slowed here, for the reader of the next stage's figures.
set file [open $pnr_dir/logs/eco_shift_vt_cells.tsv w]
dict for {name entry} $slowed {
  if {![dict exists $kept $name]} {
    puts $file "$name\t[lindex $entry 1]\t[get_property [lindex $entry 0] ref_name]"
  }
}
close $file
puts [format "eco_shift_vt: %d cells slower: shift hold %.1f ps on %d endpoints, shift setup %.1f ps" \
  [expr {[dict size $slowed] - [dict size $kept]}] [sta::worst_slack -min] [llength [hold_misses]] [sta::worst_slack -max]]

write_stage 11_8_eco_shift_vt

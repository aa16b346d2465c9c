# SIGN-OFF'S READING OF THE ROUTED LAYOUT, FOR ECO_CLOSE
# One corner a session, the extraction read before the constraints, and
# the mode's case analysis, as sign-off times the block (eco_close.tcl).
proc close_read {odb corner mode} {
  set ::clock_tree_built 1
  read_db $odb
  suppress_message STA 1212
  foreach vt $::env(VT_FLAVORS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_rc
  read_spef $::pnr_dir/logs/eco_fix.spef
  if {$mode eq "func"} {
    read_sdc $::env(FUNC_SDC)
    set_case_analysis 0 [get_ports scan_en]
  } elseif {$mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC)
  } else {
    error "close_read: no mode $mode"
  }
}

# The cells from a register clock pin up the tree: the leaf driver, then
# each cell in front whose output drives that one cell only.
proc close_leaf_cells {clock_pin} {
  set cells {}
  set pin [get_pins $clock_pin]
  for {set i 0} {$i < $::close_clock_depth} {incr i} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {$i > 0 && [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
    if {[regexp {^(ICG|DLL)} [get_property $cell ref_name]]} {
      break
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    lappend cells $cell
    set pin [lindex $inputs 0]
  }
  return $cells
}


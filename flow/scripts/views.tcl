source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
set design ilkn_tx

# The first threshold flavour gives the flops, ties, taps and lockup latches,
# as in synthesis.
set primary_vt [lindex $::env(VT_FLAVORS) 0]

set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
  suppress_message STA 1212
  foreach vt $::env(VT_FLAVORS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc read_rc {} {
  source $::platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  # These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_netlist {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_FLAVORS) {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::design
  read_sdc $::env(FUNC_SDC)
  read_rc
}

proc read_stage {stage} {
  read_db $::pnr_dir/$stage.odb
  read_libraries
  read_sdc $::env(FUNC_SDC)
  read_rc
}

proc write_stage {stage} {
  write_db $::pnr_dir/$stage.odb
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# The top-level unit of a flat instance name, whichever separator synthesis
# used (u_queue/..., u_queue\/... or u_queue....).
proc unit_of {name} {
  regexp {^([^./\\]+)} $name -> unit
  return $unit
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

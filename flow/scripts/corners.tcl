# SLOW AND FAST CORNERS
# From the clock tree on, setup is repaired at SS and hold at SS and FF. The
# macros have a typical view only, which serves both corners.
proc read_corner_libraries {} {
  suppress_message STA 1212
  define_corners slow fast
  foreach corner {slow fast} process {SS FF} {
    foreach vt $::env(VT_FLAVORS) {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*] {
          read_liberty -corner $corner $lib
        }
      }
    }
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage_corners {stage {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FUNC_SDC)
  }
  read_db $::pnr_dir/$stage.odb
  read_corner_libraries
  read_sdc $sdc
  read_rc
}

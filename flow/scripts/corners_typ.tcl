# SLOW, FAST AND TYPICAL CORNERS FOR THE CLOCK SLEW STAGES
# Sign-off reads register clock pin slew at TT, with a limit of 60 ps. The
# stages that mend it read that corner too: on eco-7 the ECO stages worked
# to 68 and 70 ps at SS, and sign-off still read 9 register clock pins over
# 60 ps at TT (63.6 ps at u_ingress/seg_chan[13]). There, behind 60 um of
# leaf wire, the slew at TT was 0.97 of that at SS, where eco-3a's pins had
# read 0.82 (runs/eco-7.rst). One extraction serves the three corners, as
# sign-off's one set of RC rules does (its SS and TT parasitics of eco-7
# are the same file, and the flow's extraction equals them).
proc read_stage_three_corners {stage {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FUNC_SDC)
  }
  read_db $::pnr_dir/$stage.odb
  suppress_message STA 1212
  define_corners slow fast typ
  foreach corner {slow fast typ} process {SS FF TT} {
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
  read_sdc $sdc
  read_rc
}

# Pins over a limit in one corner's slew report, as a dict of pin name to
# {limit slew}. A violation line that the pattern doesn't read stops the
# stage.
proc corner_pins_over {corner report} {
  report_check_types -max_slew -corner $corner -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
      dict set pins $name [list $limit $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      error "corner_pins_over: unread line of the slew report $report: $line"
    }
  }
  close $file
  return $pins
}

# Register clock pins (not the clock gates' own, which are tree loads) over
# a limit at TT, as a dict of pin name to slew. The report is made with the
# design's limit set to it: the timer's clock path limit
# (set_max_transition -clock_path) did not reach the report on eco-7's
# database.
proc typ_clock_pins_over {limit report} {
  set_max_transition $limit [current_design]
  set pins {}
  dict for {name item} [corner_pins_over typ $report] {
    lassign $item pin_limit slew
    if {$pin_limit != $limit || ![string match */CLK $name]} {
      continue
    }
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict set pins $name $slew
    }
  }
  set_max_transition 320 [current_design]
  return $pins
}

source [file join [file dirname [info script]] views.tcl]

set final_odb $::env(FINAL_ODB)
set handoff_dir $::env(HANDOFF_DIR)

# Sign-off reads these dated files of each group. The kit also holds a later
# SIMPLE RVT file at FF, which a glob would load beside the first.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc read_handoff_libraries {corner} {
  suppress_message STA 1212
  foreach vt $::env(VT_FLAVORS) {
    dict for {group date} $::library_dates {
      set stem $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date
      set files [glob -nocomplain $stem.lib $stem.lib.gz]
      if {[llength $files] != 1} {
        error "handoff: no single Liberty file for $group $vt at $corner"
      }
      read_liberty [lindex $files 0]
    }
  }

  # The macros have one typical view, which serves every corner.
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# The SPEF is read with its own hierarchy divider, as sign-off reads it.
proc read_extracted {spef} {
  set divider /
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Placement estimates and no parasitics at all serve only to try the views
# on a database that is not routed.
set parasitics $::env(HANDOFF_PARASITICS)
proc load_parasitics {spef} {
  switch $::parasitics {
    extracted { read_extracted $spef }
    placement {
      read_rc
      estimate_parasitics -placement
    }
    none {}
    default { error "handoff: HANDOFF_PARASITICS is $::parasitics, not extracted, placement or none" }
  }
}

# The SDC measures its port budgets on the built tree, so the parasitics are
# read ahead of it. Its set_load needs them read once more. SIGNOFF_MODE is
# set as sign-off sets it, so the functional SDC holds scan_en low.
proc constrain {mode sdc spef} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  load_parasitics $spef
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  load_parasitics $spef
}

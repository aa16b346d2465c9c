# SETUP AND HOLD AFTER THE SLEW SWAPS
# As eco_vt, on the database of eco_slew with eco_fix_route's extraction.
# Then the cells on functional paths within the setup guard are written to
# logs/eco_setup_guard.tsv, for eco_shift_vt, which works under the shift
# constraints and must not slow them.
set vt_stage eco_slew_vt
set vt_input 11_7_eco_slew
set vt_spef eco_fix.spef
set vt_output 11_7_eco_slew_vt
set setup_guard 60                    ;# ps of functional setup slack
source [file join [file dirname [info script]] eco_vt.tcl]

set_case_analysis 0 [get_ports scan_en]
set guard [open $pnr_dir/logs/eco_setup_guard.tsv w]
set guarded 0
foreach cell [get_cells -hierarchical *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_guard} {
      puts $guard "[get_full_name $cell]\t[format %.1f $slack]"
      incr guarded
      break
    }
  }
}
close $guard
unset_case_analysis [get_ports scan_en]
puts "eco_slew_vt: $guarded cells on functional paths under $setup_guard ps of setup slack"

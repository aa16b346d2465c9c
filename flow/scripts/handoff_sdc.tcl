source [file join [file dirname [info script]] handoff_views.tcl]

set mode $::env(HANDOFF_MODE)

# shift_gates is the shift mode with scan_en left free. The shift mode holds
# scan_en at 1, and OpenSTA passes no clock edge through an ICG whose SE is
# held at 1, so a timer of that kind leaves every register behind a clock
# gate untimed in shift (on eco-3a it read shift hold +22.7 ps at SS where
# sign-off read -47.8 ps). With scan_en free the gates pass the clock, and
# the functional paths are timed at the shift period as well.
set sdc_mode [dict get {func func shift shift shift_gates shift} $mode]

read_handoff_libraries SS
read_db $final_odb
constrain $sdc_mode flow/sdc/$sdc_mode.sdc $handoff_dir/ilkn_tx.spef
if {$mode eq "shift_gates"} {
  unset_case_analysis [get_ports scan_en]
}

# The SDC is written with every proc and port budget resolved, so it needs
# neither the checkout nor the sign-off helper.
write_sdc -no_timestamp $handoff_dir/ilkn_tx_$mode.sdc

# SLACK FOR THE CHECK
set slacks {}
foreach side {max min} {
  lappend slacks [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]
}
puts [format "handoff sdc %s: setup WNS %.1f ps TNS %.1f ps (%d endpoints), hold WNS %.1f ps TNS %.1f ps (%d endpoints) at SS" \
  $mode {*}$slacks]
file mkdir $handoff_dir/logs
set file [open $handoff_dir/logs/ilkn_tx_$mode.slack w]
puts $file $slacks
close $file

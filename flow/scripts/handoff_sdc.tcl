source [file join [file dirname [info script]] handoff_views.tcl]

set mode $::env(HANDOFF_MODE)

read_handoff_libraries SS
read_db $final_odb
constrain $mode flow/sdc/$mode.sdc $handoff_dir/ilkn_tx.spef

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

source [file join [file dirname [info script]] handoff_views.tcl]

set mode $::env(HANDOFF_MODE)
set sdc [file normalize $handoff_dir/ilkn_tx_$mode.sdc]
set netlist [file normalize $handoff_dir/ilkn_tx.v]
set spef [file normalize $handoff_dir/ilkn_tx.spef]
set expected [file normalize $handoff_dir/logs/ilkn_tx_$mode.slack]

# TEXT
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text]} {
  error "handoff sdc check: $sdc sources another file"
}
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built SIGNOFF_MODE} {
  if {[regexp "\\m$word\\M" $text]} {
    error "handoff sdc check: $sdc still uses $word"
  }
}

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVORS) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_handoff_libraries SS
read_verilog $netlist
link_design ilkn_tx

# CONSTRAINTS
# Read from the hand-off folder, where a path relative to the checkout's
# root cannot resolve.
cd [file dirname $sdc]
if {$parasitics eq "extracted"} {
  read_extracted $spef
}
puts "handoff sdc check: reading $sdc"
read_sdc $sdc
puts "handoff sdc check: read"
if {$parasitics eq "extracted"} {
  read_extracted $spef
}

# SLACK
# With the same parasitics, the written SDC must time the netlist as the
# original SDC timed the database. On the placed database without
# parasitics the netlist timed up to 0.06 ps apart from the database at an
# endpoint, so every violating endpoint adds 0.1 ps to the tolerance of the
# total. A netlist without placement cannot be compared.
if {$parasitics eq "placement"} {
  puts "handoff sdc check $mode: read alone; slack not compared, as the netlist has no placement parasitics"
} else {
  set file [open $expected]
  set expected_slacks [read $file]
  close $file
  set slacks {}
  foreach side {max min} {
    lappend slacks [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]
  }
  foreach {worst total count} $slacks {expected_worst expected_total expected_count} $expected_slacks {
    if {abs($worst - $expected_worst) > 0.2 || abs($total - $expected_total) > 0.5 + 0.1 * $expected_count} {
      error [format "handoff sdc check %s: setup %.1f / %.1f ps, hold %.1f / %.1f ps (WNS / TNS), against %.1f / %.1f and %.1f / %.1f ps with the original SDC" \
        $mode {*}[lrange $slacks 0 1] {*}[lrange $slacks 3 4] {*}[lrange $expected_slacks 0 1] {*}[lrange $expected_slacks 3 4]]
    }
  }
  puts [format "handoff sdc check %s: read alone, setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps as with the original SDC" \
    $mode {*}[lrange $slacks 0 1] {*}[lrange $slacks 3 4]]
}

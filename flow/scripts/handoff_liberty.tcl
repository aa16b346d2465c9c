source [file join [file dirname [info script]] handoff_views.tcl]

set corner [string toupper $::env(HANDOFF_CORNER)]
set name ilkn_tx_[string tolower $corner]

# MODEL CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc from that
# port, so the model is made from a copy of the functional SDC that has none.
# The copy takes in the common part, which the SDC sources by a path from
# the checkout's root.
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set common {}
set dropped 0
foreach line [split [read_text flow/sdc/common.tcl] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend common $line
  }
}
set sourced 0
set model_sdc {}
foreach line [split [read_text flow/sdc/func.sdc] \n] {
  if {[regexp {^\s*source\s+flow/sdc/common\.tcl\s*$} $line]} {
    incr sourced
    lappend model_sdc {*}$common
  } else {
    lappend model_sdc $line
  }
}
if {$dropped == 0 || $sourced != 1} {
  error "handoff liberty: expected one source of common.tcl and its set_driving_cell lines, found $sourced and $dropped"
}
set model_sdc [join $model_sdc \n]
if {[regexp {set_driving_cell} $model_sdc]} {
  error "handoff liberty: set_driving_cell is left in the functional SDC"
}
file mkdir $handoff_dir/logs
set file [open $handoff_dir/logs/$name.sdc w]
puts $file $model_sdc
close $file

# MODEL
read_handoff_libraries $corner
read_db $final_odb
constrain func $handoff_dir/logs/$name.sdc $handoff_dir/ilkn_tx.spef

puts [format "handoff liberty %s: worst setup slack %.0f ps, worst hold slack %.0f ps" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name $name -cell_name ilkn_tx $handoff_dir/$name.lib

# PORTS WITHOUT ARCS
# write_timing_model relates arcs to clock ports only. Ports timed against
# the divided clocks, which are generated inside the block, get none.
set file [open $handoff_dir/$name.lib]
set arcs [dict create]
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set arcs $pin 0
  } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
    dict incr arcs $pin
  }
}
close $file
set signal_ports 0
set bare {}
dict for {pin count} $arcs {
  if {$pin in {VDD VSS}} {
    continue
  }
  incr signal_ports
  if {$count == 0} {
    lappend bare $pin
  }
}
set file [open $handoff_dir/logs/$name.no_arcs w]
puts $file [join $bare \n]
close $file
puts "handoff liberty $corner: [expr {$signal_ports - [llength $bare]}] of $signal_ports signal ports have arcs, the others are listed in logs/$name.no_arcs"

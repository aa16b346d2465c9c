source [file join [file dirname [info script]] handoff_views.tcl]

read_handoff_libraries SS
read_db $final_odb
read_rc

# ROUTING CHECK
# Extraction skips a net without wires and leaves it with pin loads only.
set unrouted 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "handoff spef: $unrouted of $nets signal nets have no routing in $final_odb"
}

# EXTRACTION
# ASAP7 has one rule set, so this one extraction serves every corner. With
# nothing extracted write_spef only warns and writes no file.
set spef $handoff_dir/ilkn_tx.spef
file delete -force $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  error "handoff spef: extraction wrote no $spef"
}
puts "handoff spef: $nets signal nets extracted"

source [file join [file dirname [info script]] handoff_views.tcl]

read_db $final_odb

# PHYSICAL-ONLY MASTERS
# Taps, fillers and decaps have no signal pin and no Liberty cell.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set type [$master getType]
    if {$signal_pins == 0 || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
set total [llength [[ord::get_db_block] getInsts]]

# NETLISTS
write_verilog -remove_cells $physical_only $handoff_dir/ilkn_tx.v
write_verilog -include_pwr_gnd $handoff_dir/ilkn_tx_physical.v
puts "handoff netlist: [expr {$total - $removed}] instances, $total with the physical-only ones"

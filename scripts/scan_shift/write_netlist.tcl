set odb $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)

read_db $odb
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fill and decap have no signal pins and no model, so they stay out of
# the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set left_out 0
foreach name $physical {
  if {[dict exists $used $name]} {
    incr left_out [dict get $used $name]
  }
}

write_verilog -remove_cells $physical $netlist
set kept [expr {[llength [$block getInsts]] - $left_out}]
puts "scan_shift: netlist of $kept instances from $odb, $left_out physical cells left out"

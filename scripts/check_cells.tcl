set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set odb [expr {[info exists ::env(CELLS_ODB)] ? $::env(CELLS_ODB) : "$pnr_dir/final.odb"}]

# TARGETS
set max_slvt [expr {[info exists ::env(CELLS_MAX_SLVT)] ? $::env(CELLS_MAX_SLVT) : 25.0}]
set max_utilization [expr {[info exists ::env(CELLS_MAX_UTILIZATION)] ? $::env(CELLS_MAX_UTILIZATION) : 75.0}]
set floorplan_utilization 52.0

set failures {}
proc fail {message} {
  lappend ::failures $message
}

if {![file exists $odb]} {
  puts "check_cells: FAIL no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

proc um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

# THRESHOLD FLAVOURS
# Only cells with signal pins count. Taps, fill and decap switch nothing,
# and the thousands of fill cells would otherwise dilute the share, so they
# are listed apart.
set logic {}
set physical {}
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr unknown
    if {$unknown <= 5} {
      puts "check_cells: [$inst getName] ($name) has no threshold flavour"
    }
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals > 0} {
    dict incr logic $flavour
  } else {
    dict incr physical $flavour
  }
}
if {$unknown > 0} {
  fail "$unknown standard cells have no flavour suffix"
}

set names {SL SLVT L LVT R RVT}
set total 0
foreach flavour {SL L R} {
  if {![dict exists $logic $flavour]} {
    dict set logic $flavour 0
  }
  incr total [dict get $logic $flavour]
}
if {$total == 0} {
  puts "check_cells: FAIL no standard cells in $odb"
  exit 1
}
foreach flavour {SL L R} {
  puts [format "check_cells: %s %d of %d cells, %.2f%%" [dict get $names $flavour] [dict get $logic $flavour] $total \
    [expr {100.0 * [dict get $logic $flavour] / $total}]]
}
set counted {}
dict for {flavour count} $physical {
  lappend counted "$count [dict get $names $flavour]"
}
puts "check_cells: taps, fill and decap not counted: [expr {[llength $counted] ? [join $counted {, }] : {none}}]"
set slvt [expr {100.0 * [dict get $logic SL] / $total}]
if {$slvt > $max_slvt} {
  fail [format "SLVT share %.2f%%, limit %.0f%%" $slvt $max_slvt]
}

# UTILIZATION
# As at the floorplan: standard cells with taps, and the macros, over the
# core area. Fill and decap are spacers and do not count.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "check_cells: core %.0f um2, macros %.0f um2, standard cells and taps %.0f um2" $core_area $macro_area $cell_area]
puts [format "check_cells: utilization %.2f%% (floorplan target %.0f%%, %+.2f points), standard cells over the area left by macros %.2f%%" \
  $utilization $floorplan_utilization [expr {$utilization - $floorplan_utilization}] $free_density]
if {$utilization > $max_utilization} {
  fail [format "utilization %.2f%%, limit %.0f%%" $utilization $max_utilization]
}

# VERDICT
foreach failure $failures {
  puts "check_cells: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check_cells: PASS"

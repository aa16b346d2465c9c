source [file join [file dirname [info script]] views.tcl]

read_stage 1_scan_swap

set block [ord::get_db_block]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE
# The outline is the one that 52% utilization gives the current RTL, in
# whole sites and rows at a 1.3 aspect. It is held as numbers, so that a
# synthesis variant does not move it.
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

# TIE CELLS
# Each constant load gets its own tie cell, as in the stock flow. The scan tie
# is left whole, since the stitch removes it.
set tie_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master -> level]} {
    dict set tie_pins $master [expr {$level eq "LO" ? "L" : "H"}]
  }
}
dict for {cell pin} $tie_pins {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# ROUTING LAYERS
# Kept in the database, so that every later stage and the checks see them.
set tech [[ord::get_db] getTech]
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

# The cell area that sized the core, for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.2f%%, aspect %.4f" [expr {100 * $utilization}] [expr {$core_height / $core_width}]]

write_stage 2_floorplan

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$pnr_dir/place.odb"}]
set settings [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/scripts/settings.tcl"}]
set east_order [expr {[info exists ::env(EAST_PIN_ORDER)] ? $::env(EAST_PIN_ORDER) : "$pnr_dir/east_pins.tsv"}]
set limits_file signoff/ilkn_tx.limits.toml

# TARGETS
set target_utilization 0.52
set target_aspect 1.3
set target_chains 16
set utilization_tolerance 0.005
set aspect_tolerance 0.01
set tap_channel 14.0
set file [open $limits_file]
set limits [read $file]
close $file
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> target_top_layer]} {
  error "no routing top_layer in $limits_file"
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc note {message} {
  puts "check_floorplan: $message"
}

source $settings
read_db $placed_odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc unit_of {name} {
  regexp {^([^./\\]+)} $name -> unit
  return $unit
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc on_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area [expr {$core_width * $core_height}]

# SETTINGS
if {![near $core_utilization $target_utilization 1e-9]} {
  fail "settings: core_utilization $core_utilization, target $target_utilization"
}
if {![near $core_aspect $target_aspect 1e-9]} {
  fail "settings: core_aspect $core_aspect, target $target_aspect"
}
if {$scan_chains != $target_chains} {
  fail "settings: scan_chains $scan_chains, target $target_chains"
}
if {$min_channel < $tap_channel} {
  fail "settings: min_channel $min_channel um, under $tap_channel um"
}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $top_level} {
  fail "settings: max_routing_layer $max_routing_layer above $target_top_layer"
}

# UTILIZATION AND ASPECT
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
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
  fail "utilization: the database keeps no floorplan cell area"
} else {
  set floorplan_utilization [expr {([$property getValue] + $macro_area) / $core_area}]
  note [format "utilization at floorplan %.2f%%, placed %.2f%% (cells, taps and macros)" \
    [expr {100 * $floorplan_utilization}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  if {![near $floorplan_utilization $target_utilization $utilization_tolerance]} {
    fail [format "utilization: %.2f%% at floorplan, target %.0f%%" [expr {100 * $floorplan_utilization}] [expr {100 * $target_utilization}]]
  }
}
set aspect [expr {$core_height / $core_width}]
note [format "core %.3f x %.3f um, aspect %.4f" $core_width $core_height $aspect]
if {![near $aspect $target_aspect $aspect_tolerance]} {
  fail [format "aspect: core height over width %.4f, target %.2f" $aspect $target_aspect]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc macros_of {master unit} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [unit_of [$inst getName]] eq $unit} {
      lappend found $inst
    }
  }
  return $found
}
proc box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  set m4_track($y) 1
}
foreach inst $macros {
  lassign [box $inst] lx ly ux uy
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    fail "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {![on_grid [expr {$lx - $core_lx}] $site_width]} {
    fail "macros: $name at x $lx is off the site grid"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {![info exists m4_track($centre)]} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fail "macros: $name has $off_track pins off the M4 tracks"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo - 1e-6 || [um [$halo yMin]] < $macro_halo - 1e-6 ||
      [um [$halo xMax]] < $macro_halo - 1e-6 || [um [$halo yMax]] < $macro_halo - 1e-6} {
    fail "macros: $name has no halo of $macro_halo um"
  }
}
note "[llength $macros] macros"

# PACKET BUFFER
set buffers [macros_of fakeram_256x64 u_queue]
if {[llength $buffers] != 8} {
  fail "buffer: [llength $buffers] packet-buffer macros in u_queue, expected 8"
} else {
  set columns {}
  foreach inst $buffers {
    dict lappend columns [lindex [box $inst] 0] $inst
  }
  set column_xs [lsort -real [dict keys $columns]]
  if {[llength $column_xs] != 2} {
    fail "buffer: the macros stand in [llength $column_xs] columns, expected 2"
  } else {
    lassign $column_xs west_x east_x
    foreach x $column_xs orient {MY R0} side {west east} {
      set column [dict get $columns $x]
      if {[llength $column] != 4} {
        fail "buffer: the $side column has [llength $column] macros, expected 4"
      }
      set lowest $core_uy
      foreach inst $column {
        if {[$inst getOrient] ne $orient} {
          fail "buffer: [$inst getName] in the $side column is [$inst getOrient], expected $orient"
        }
        set lowest [expr {min($lowest, [lindex [box $inst] 1])}]
      }
      if {![near $lowest $core_ly 1e-6]} {
        fail "buffer: the $side column starts at y $lowest, not on the south edge"
      }
    }
    set buffer_width [um [[[lindex $buffers 0] getMaster] getWidth]]
    set channel [expr {$east_x - $west_x - $buffer_width - 2 * $macro_halo}]
    if {$channel < $min_channel} {
      fail [format "buffer: the channel between the columns leaves %.2f um of rows" $channel]
    }
    set strip [expr {$west_x - $core_lx - $macro_halo}]
    if {$strip < $min_channel || $west_x - $core_lx > 0.25 * $core_width} {
      fail [format "buffer: the west column stands %.2f um from the west edge" [expr {$west_x - $core_lx}]]
    }

    # LINK TABLE
    set links [macros_of fakeregfile_64x64 u_queue]
    set column_top 0
    foreach inst $buffers {
      set column_top [expr {max($column_top, [lindex [box $inst] 3])}]
    }
    if {[llength $links] != 1} {
      fail "link: [llength $links] link-table macros in u_queue, expected 1"
    } else {
      lassign [box [lindex $links 0]] lx ly ux uy
      set centre [expr {($lx + $ux) / 2.0}]
      if {$centre < $west_x + $buffer_width || $centre > $east_x || $ly < $column_top} {
        fail "link: the link table is not above the buffer channel"
      }
    }
  }
}

# NORTH ROW
# West to east: queue context facing west, calendar facing east, the slot
# channel, calendar facing west, scheduler context facing east.
set row [concat [macros_of fakeregfile_128x64 u_queue] [macros_of fakeram7_256x32 u_sched] [macros_of fakeregfile_128x64 u_sched]]
if {[llength $row] != 4} {
  fail "north: [llength $row] calendar and context macros, expected 4"
} else {
  set row [lsort -real -command {apply {{a b} {expr {[lindex [box $a] 0] < [lindex [box $b] 0] ? -1 : 1}}}} $row]
  set expected {{fakeregfile_128x64 R0 u_queue} {fakeram7_256x32 MY u_sched} {fakeram7_256x32 R0 u_sched} {fakeregfile_128x64 MY u_sched}}
  foreach inst $row want $expected {
    lassign $want master orient unit
    if {[[$inst getMaster] getName] ne $master || [unit_of [$inst getName]] ne $unit || [$inst getOrient] ne $orient} {
      fail "north: [$inst getName] is [$inst getOrient] in place of a $unit $master facing [expr {$orient eq {MY} ? {east} : {west}}]"
    }
    if {$core_uy - [lindex [box $inst] 3] > $macro_halo} {
      fail "north: [$inst getName] is not on the north edge"
    }
  }
  set gap [expr {[lindex [box [lindex $row 2]] 0] - [lindex [box [lindex $row 1]] 2] - 2 * $macro_halo}]
  if {$gap < $min_channel} {
    fail [format "north: the slot channel leaves %.2f um of rows" $gap]
  }
}

# KEEP-OUTS AND ROWS
set short 0
set in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [expr {[$box xMax] - [$box xMin]}]] < $min_channel - 1e-6} {
    incr short
  }
  foreach inst $macros {
    lassign [box $inst] lx ly ux uy
    if {[um [$box xMin]] < $ux + $macro_halo - 1e-6 && [um [$box xMax]] > $lx - $macro_halo + 1e-6 &&
        [um [$box yMin]] < $uy + $macro_halo - 1e-6 && [um [$box yMax]] > $ly - $macro_halo + 1e-6} {
      incr in_halo
    }
  }
}
if {$short > 0} {
  fail "rows: $short rows are shorter than $min_channel um"
}
if {$in_halo > 0} {
  fail "rows: $in_halo rows reach into a macro halo"
}
set keep_outs {}
foreach macro $macros {
  lassign [box $macro] lx ly ux uy
  lappend keep_outs [list [expr {$lx - $macro_halo + 1e-6}] [expr {$ly - $macro_halo + 1e-6}] \
    [expr {$ux + $macro_halo - 1e-6}] [expr {$uy + $macro_halo - 1e-6}] [$macro getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box $inst] clx cly cux cuy
  foreach keep_out $keep_outs {
    lassign $keep_out lx ly ux uy macro
    if {$clx < $ux && $cux > $lx && $cly < $uy && $cuy > $ly} {
      incr intruders
      if {$intruders <= 5} {
        note "[$inst getName] lies in the halo of $macro"
      }
    }
  }
}
if {$intruders > 0} {
  fail "keep-outs: $intruders cells lie in macro halos"
}

# PINS
set die [$block getDieArea]
set sides {
  west  {sw_*}
  east  {pcs_* rx_*}
  north {ring_* clk_core rst_n}
  south {test_mode scan_*}
}
set pin_layers [dict create west $pin_layer_west_east east $pin_layer_west_east north $pin_layer_north_south south $pin_layer_north_south]
set wrong_side 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pins: $name is not placed"
    continue
  }
  set want {}
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set tech_layer [$box getTechLayer]
  set layer [$tech_layer getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {$side ne $want} {
    incr wrong_side
    if {$wrong_side <= 5} {
      note "$name is on the $side side, expected $want"
    }
  } elseif {$layer ne [dict get $pin_layers $side]} {
    fail "pins: $name is on $layer, expected [dict get $pin_layers $side]"
  }
  if {[$tech_layer getRoutingLevel] > $top_level} {
    fail "pins: $name is on $layer, above $target_top_layer"
  }
}
if {$wrong_side > 0} {
  fail "pins: $wrong_side ports on the wrong side"
}

set file [open $east_order]
gets $file
set previous -1
set listed 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] order port layer x y
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "pins: $port in the east order is not a port"
    continue
  }
  set y [[lindex [$bterm getBPins] 0] getBBox]
  set y [$y yMin]
  if {$y <= $previous} {
    fail "pins: $port breaks the documented east order"
  }
  set previous $y
  incr listed
}
close $file
note "[llength [$block getBTerms]] ports, $listed in the east order"

# ROUTING LAYERS
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "routing: the database allows signal routing up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        fail "routing: signal net [$net getName] has a special wire above $target_top_layer"
      }
    }
  }
}

# SCAN
proc excluded {inst} {
  return [expr {[unit_of [$inst getName]] eq "u_clocking" || [string match DFFASRHQN* [[$inst getMaster] getName]]}]
}

# A clock pin's root: the port or the test clock mux that drives its tree,
# through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    set id [$net getId]
    if {[info exists ::root_of($id)]} {
      set root $::root_of($id)
      break
    }
    lappend visited $id
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root undriven
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  if {$net eq "NULL"} {
    set root unconnected
  }
  foreach id $visited {
    set ::root_of($id) $root
  }
  return $root
}

proc has_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  return 0
}

proc next_scan_pin {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $iterm
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      lappend found {*}[next_scan_pin [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {[has_port $net $port]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

proc from_port {iterm port} {
  set net [$iterm getNet]
  set visited {}
  set result 0
  while {$net ne "NULL"} {
    set id [$net getId]
    if {[info exists ::driven_from($port,$id)]} {
      set result $::driven_from($port,$id)
      break
    }
    lappend visited $id
    if {[has_port $net $port]} {
      set result 1
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach id $visited {
    set ::driven_from($port,$id) $result
  }
  return $result
}

set scan_flops {}
set plain 0
set enables_off 0
set gates_off 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    if {![from_port [$inst findITerm SE] scan_en]} {
      incr enables_off
    }
  } elseif {[regexp {^(DFF|DHL)} $master] && ![excluded $inst]} {
    incr plain
    if {$plain <= 5} {
      note "[$inst getName] ($master) is not a scan flop"
    }
  } elseif {[string match ICG* $master] && ![from_port [$inst findITerm SE] scan_en]} {
    incr gates_off
  }
}
if {$plain > 0} {
  fail "scan: $plain functional flops are not scan flops"
}
if {$enables_off > 0} {
  fail "scan: $enables_off scan flops have SE off scan_en"
}
if {$gates_off > 0} {
  fail "scan: $gates_off clock gates have SE off scan_en"
}

set lengths {}
set lockups 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan: scan_in\[$chain\] starts no chain"
    lappend lengths 0
    continue
  }
  set net [$scan_in getNet]
  set count 0
  set last {}
  set root {}
  while {1} {
    set next [next_scan_pin $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "scan: chain $chain forks at net [$net getName]"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {$last eq {} || [clock_root [$inst findITerm CLK]] ne $root} {
        fail "scan: lockup [$inst getName] in chain $chain is not clocked by the flop before it"
      }
      incr lockups
      set root {}
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set name [$inst getName]
    if {[dict get $scan_flops $name]} {
      fail "scan: $name is in two chains"
      break
    }
    dict set scan_flops $name 1
    set flop_root [clock_root [$inst findITerm CLK]]
    if {$last ne {} && $root ne {} && $flop_root ne $root} {
      fail "scan: chain $chain passes from [$last getName] to $name across clocks with no lockup"
    }
    set root $flop_root
    set last $inst
    incr count
    set net [[$inst findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "scan: chain $chain does not end on scan_out\[$chain\]"
  }
  # scan_out is timed against clk_core, so its flop must not be on ring_clk.
  if {$last ne {} && [string match *ring* $root]} {
    fail "scan: chain $chain ends on [$last getName], a ring_clk flop"
  }
  if {$last ne {} && [regexp {sync[^./\\]*(\\?/|\.)u_stage1$} [$last getName]]} {
    fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $count
}
set missing 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr missing
  }
}
if {$missing > 0} {
  fail "scan: $missing scan flops are in no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
note "[dict size $scan_flops] scan flops, chains of $shortest to $longest, $lockups lockup latches"
if {$longest - $shortest > 2} {
  fail "scan: chains range from $shortest to $longest flops"
}

# VERDICT
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] misses"
  exit 1
}
puts "check_floorplan: PASS"

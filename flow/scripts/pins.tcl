source [file join [file dirname [info script]] views.tcl]

read_stage 3_macros

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

proc bits {name from to} {
  set list {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend list "$name\[$i\]"
  }
  return $list
}

# Places the ports in order along one side, evenly from low to high and on
# the tracks of the side's layer.
proc place_side {side ports low high} {
  if {$side eq "west" || $side eq "east"} {
    set layer [$::tech findLayer $::pin_layer_west_east]
    set grid [[$::block findTrackGrid $layer] getGridY]
    set size [list $::pin_length [microns [$layer getWidth]]]
  } else {
    set layer [$::tech findLayer $::pin_layer_north_south]
    set grid [[$::block findTrackGrid $layer] getGridX]
    set size [list [microns [$layer getWidth]] $::pin_length]
  }
  set count [llength $ports]
  set step [expr {($high - $low) / max($count - 1, 1)}]
  set previous -1
  set placed {}
  set index 0
  foreach port $ports {
    set wanted [dbu [expr {$low + $index * $step}]]
    incr index
    set track [lsearch -sorted -integer -bisect $grid $wanted]
    if {$track <= $previous} {
      set track [expr {$previous + 1}]
    }
    set previous $track
    set along [microns [lindex $grid $track]]
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_ux $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_uy] }
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    lappend placed [list $port [$layer getName] \
      [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}] \
      [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]]
  }
  return $placed
}

# Each pin is moved inside the die by half its length, and says so.
suppress_message PPL 70

# WEST: SWITCH INGRESS AND CREDITS
# Each segment's control bits lie just south of its data, segment 0 lowest,
# and the credits, ready and phase at the north end.
set west {}
foreach segment {0 1} {
  lappend west "sw_valid\[$segment\]" "sw_sop\[$segment\]" "sw_eop\[$segment\]"
  lappend west {*}[bits sw_chan [expr {8 * $segment}] [expr {8 * $segment + 7}]]
  lappend west {*}[bits sw_bytes [expr {7 * $segment}] [expr {7 * $segment + 6}]]
  lappend west {*}[bits sw_data [expr {512 * $segment}] [expr {512 * $segment + 511}]]
}
lappend west sw_ready
foreach slot {0 1} {
  lappend west "sw_crd_valid\[$slot\]" {*}[bits sw_crd_chan [expr {8 * $slot}] [expr {8 * $slot + 7}]]
}
lappend west sw_qtr_phase
place_side west $west [expr {$core_ly + $pin_corner_keepout}] [expr {$core_uy - $pin_corner_keepout}]

# EAST: PCS WORDS AND FLOW CONTROL
# Words 0 to 7 run from the south end up, each as its control flag and then
# its data bits from bit 0. Valid and ready sit between words 3 and 4, the
# middle of the output column, and the receive block's slices at the north
# end by the clocking unit.
set east {}
foreach word {0 1 2 3 4 5 6 7} {
  if {$word == 4} {
    lappend east pcs_valid pcs_ready
  }
  lappend east "pcs_ctrl\[$word\]" {*}[bits pcs_data [expr {64 * $word}] [expr {64 * $word + 63}]]
}
lappend east pcs_half_phase
lappend east rx_fc_valid {*}[bits rx_fc_slice 0 3] {*}[bits rx_fc_xon 0 15]
lappend east rx_st_valid {*}[bits rx_st_slice 0 3] {*}[bits rx_st_xon 0 15]
set east_placed [place_side east $east [expr {$core_ly + $pin_corner_keepout}] [expr {$core_uy - $pin_corner_keepout}]]

set order [open $pnr_dir/east_pins.tsv w]
puts $order "order\tport\tlayer\tx_um\ty_um"
set index 0
foreach pin $east_placed {
  lassign $pin port layer x y
  puts $order [format "%d\t%s\t%s\t%.3f\t%.3f" $index $port $layer $x $y]
  incr index
}
close $order

# NORTH: REGISTER RING, CLOCKS AND RESETS
# The ring lies over the calendar row, near the ring slave.
set north_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > [dbu [expr {$core_uy - 2 * $macro_halo}]]} {
    lappend north_macros [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
  }
}
set ring_centre [expr {([tcl::mathfunc::min {*}$north_macros] + [tcl::mathfunc::max {*}$north_macros]) / 2.0}]
set ring [concat ring_in_valid [bits ring_in_data 0 7] ring_clk ring_rst_n ring_out_valid [bits ring_out_data 0 7]]
set north_pitch 1.92
set ring_half [expr {$north_pitch * ([llength $ring] - 1) / 2.0}]
place_side north $ring [expr {$ring_centre - $ring_half}] [expr {$ring_centre + $ring_half}]

# The clock pin sits beside the ring, near the middle of the edge, so that
# the trunk to the far corners of the core stays short.
if {$ring_centre > ($core_lx + $core_ux) / 2.0} {
  set clock_start [expr {$ring_centre - $ring_half - 3 * $north_pitch}]
} else {
  set clock_start [expr {$ring_centre + $ring_half + 2 * $north_pitch}]
}
place_side north {clk_core rst_n} $clock_start [expr {$clock_start + $north_pitch}]

# SOUTH: TEST AND SCAN
# East of the packet buffer columns, which stand on the south edge.
set buffer_right $core_lx
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    set buffer_right [expr {max($buffer_right, [microns [[$inst getBBox] xMax]])}]
  }
}
set south [list test_mode scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_side south $south [expr {$buffer_right + 2 * $macro_halo + $pin_corner_keepout}] [expr {$core_ux - $pin_corner_keepout}]

# CHECK
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
puts "pins: [llength [$block getBTerms]] ports, [llength $west] west, [llength $east] east, [expr {[llength $ring] + 2}] north, [llength $south] south"
if {$unplaced > 0} {
  error "pins: $unplaced ports are not placed"
}

write_stage 4_pins

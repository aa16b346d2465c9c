source [file join [file dirname [info script]] views.tcl]

read_stage 2_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]

# A macro's lower edge sits on a multiple of 2.16 um from the die origin,
# which is a whole number of rows and puts its M4 pins on the M4 tracks.
set grid_y 2.16

proc snap_x {x} {
  set steps [expr {round(($x - $::core_lx) / $::site_width)}]
  return [expr {$::core_lx + $steps * $::site_width}]
}

proc snap_down_y {y} {
  return [expr {floor($y / $::grid_y + 1e-9) * $::grid_y}]
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  if {abs([microns [$box xMin]] - $x) > 1e-6 || abs([microns [$box yMin]] - $y) > 1e-6} {
    error "macros: [$inst getName] moved off its grid point ($x, $y)"
  }
}

# FIND THE MACROS
proc find_macros {master_name unit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [unit_of [$inst getName]] eq $unit} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

set buffers [find_macros fakeram_256x64 u_queue]
set links [find_macros fakeregfile_64x64 u_queue]
set calendars [find_macros fakeram7_256x32 u_sched]
set queue_contexts [find_macros fakeregfile_128x64 u_queue]
set sched_contexts [find_macros fakeregfile_128x64 u_sched]

foreach {role list count} [list buffer $buffers 8 link $links 1 calendar $calendars 2 \
                             queue_context $queue_contexts 1 sched_context $sched_contexts 1] {
  if {[llength $list] != $count} {
    error "macros: found [llength $list] $role macros, expected $count"
  }
}

# PACKET BUFFER
# Words 0 to 3 stand in the west column and 4 to 7 in the east column, from
# the south edge up. Every pin is on the macro's west edge, so the west column
# is mirrored to face the channel between them.
set buffer_width [macro_width [lindex $buffers 0]]
set west_x [snap_x [expr {$core_lx + $west_strip}]]
set east_x [snap_x [expr {$west_x + $buffer_width + $buffer_channel}]]
foreach inst $buffers index {0 1 2 3 4 5 6 7} {
  set y [expr {$core_ly + ($index % 4) * $buffer_pitch}]
  if {$index < 4} {
    place_at $inst $west_x $y MY
  } else {
    place_at $inst $east_x $y R0
  }
}
set buffer_top [expr {$core_ly + 3 * $buffer_pitch + [macro_height [lindex $buffers 0]]}]
set buffer_right [expr {$east_x + $buffer_width}]

# LINK TABLE
# Centred over the buffer channel, just clear of the column halos, with its
# pins toward the queue tables in the middle.
set link [lindex $links 0]
set channel_centre [expr {($west_x + $buffer_width + $east_x) / 2.0}]
set link_x [snap_x [expr {$channel_centre - [macro_width $link] / 2.0}]]
set link_y [expr {ceil(($buffer_top + 2 * $macro_halo) / $grid_y - 1e-9) * $grid_y}]
place_at $link $link_x $link_y MY

# NORTH ROW
# Queue context, calendar 0, slot channel, calendar 1, scheduler context,
# west to east, flush with the north edge. The outer pairs stand back to back.
# The calendars face the slot logic in the channel, the queue context faces
# the enqueue logic by the link table, and the scheduler context faces the
# scheduler tables east of it.
set row_macros [list [lindex $queue_contexts 0] [lindex $calendars 0] [lindex $calendars 1] [lindex $sched_contexts 0]]
set row_orients {R0 MY R0 MY}
set row_gaps [list 0 $north_channel 0]

set row_width 0.0
foreach inst $row_macros gap [concat $row_gaps 0] {
  set row_width [expr {$row_width + ceil([macro_width $inst] / $site_width) * $site_width + $gap}]
}
set middle_lx [expr {$buffer_right + 2 * $macro_halo}]
set middle_ux [expr {$core_ux - $east_strip}]
set x [snap_x [expr {($middle_lx + $middle_ux - $row_width) / 2.0}]]
foreach inst $row_macros orient $row_orients gap [concat $row_gaps 0] {
  place_at $inst $x [snap_down_y [expr {$core_uy - [macro_height $inst]}]] $orient
  set x [snap_x [expr {$x + ceil([macro_width $inst] / $site_width) * $site_width + $gap}]]
}

# HALOS
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# NARROW CHANNELS
# Rows left between two macros, or between a macro and the core edge, that
# would be shorter than the minimum channel get no tap, so they are blocked.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set blocked 0
foreach a $macros {
  set box [$a getBBox]
  set a_lx [microns [$box xMin]]
  set a_ly [microns [$box yMin]]
  set a_ux [microns [$box xMax]]
  set a_uy [microns [$box yMax]]

  # The nearest obstacle to the east that shares some of the macro's height.
  set east_x $core_ux
  set east_halo $macro_halo
  set east_ly $a_ly
  set east_uy $a_uy
  foreach b $macros {
    set box [$b getBBox]
    set b_lx [microns [$box xMin]]
    set b_ly [microns [$box yMin]]
    set b_uy [microns [$box yMax]]
    if {$b ne $a && $b_lx >= $a_ux && $b_lx < $east_x && $b_ly < $a_uy && $b_uy > $a_ly} {
      set east_x $b_lx
      set east_halo [expr {2 * $macro_halo}]
      set east_ly [expr {max($a_ly, $b_ly)}]
      set east_uy [expr {min($a_uy, $b_uy)}]
    }
  }
  set rows [expr {$east_x - $a_ux - $east_halo}]
  if {$rows > 0 && $rows < $min_channel} {
    create_blockage -region [list $a_ux $east_ly $east_x $east_uy]
    incr blocked
  }

  set rows [expr {$a_lx - $core_lx - $macro_halo}]
  if {$rows > 0 && $rows < $min_channel} {
    create_blockage -region [list $core_lx $a_ly $a_lx $a_uy]
    incr blocked
  }
}

# ROWS
# Rows under the macros and their halos go, and so does every row left
# shorter than the minimum channel.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_channel

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "  %-48s %-20s %-3s (%.3f, %.3f) (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts "macros: [llength $macros] placed, $blocked narrow channels blocked"

write_stage 3_macros

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] eco_close_read.tcl]

# ONE CORNER AND MODE OF ECO_CLOSE'S SWAPS
# A child session of eco_close: reads its database at one corner in one
# mode, as sign-off does, and lists every cell of each path under the hold
# floor (data path, and the leaf ends of both clock paths) with the worst
# setup and hold, for eco_close to take its swaps back there.
set close_clock_depth 3
set mode $::env(CLOSE_MODE)
set corner $::env(CLOSE_CORNER)
set floor $::env(CLOSE_HOLD_FLOOR)
close_read $::env(CLOSE_DB) $corner $mode

set cells {}
set ends 0
foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
               -slack_max $floor] {
  incr ends
  set pins [[$end path] pins]
  set capture [get_cells -of_objects [lindex $pins 0]]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    if {[string match */CLK $name]} {
      foreach cell [close_leaf_cells $name] {
        dict set cells [get_full_name $cell] 1
      }
      break
    }
  }
  set clock_pin [get_pins -quiet -of_objects $capture -filter "name == CLK"]
  if {$clock_pin ne ""} {
    foreach cell [close_leaf_cells [get_full_name $clock_pin]] {
      dict set cells [get_full_name $cell] 1
    }
  }
}
set file [open $::env(CLOSE_OUT) w]
puts $file [format "M\t%s\t%s\t%.2f\t%.2f\t%d" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min] $ends]
foreach name [dict keys $cells] {
  puts $file "C\t$name"
}
puts $file "E"
close $file
puts [format "eco_close_check: %s %s: setup %.1f ps, hold %.1f ps, %d path ends under %s ps" \
  $mode $corner [sta::worst_slack -max] [sta::worst_slack -min] $ends $floor]

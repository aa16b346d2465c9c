# Reads a stage's database, routes it globally as global_route.tcl's first
# route does, and writes what the route reads: the usage of each layer (in
# the log), the routed wire by kind of net, the worst setup paths on the
# routed wires and a picture of the routing congestion (congestion.png,
# and congestion_small.png reduced by ImageMagick's convert for the run
# records). It changes no database. Run it in the stages' environment with an off-screen display:
#
#   make pnr-script SCRIPT=scripts/congestion_map.tcl CORES=4 \
#     STAGE=9_2_shift_repair MAP_DIR=build/congestion QT_QPA_PLATFORM=offscreen
#
# A net is counted as clock when its signal type is CLOCK or when it drives a
# CLK or GCLK pin. The clock nets are summed again by family: the name with
# its numbers replaced by '#'.
source [file join [file dirname [info script]] .. flow scripts views.tcl]
source [file join [file dirname [info script]] .. flow scripts corners.tcl]
source [file join [file dirname [info script]] .. flow scripts route_settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_2_shift_repair"}]
set map_dir [expr {[info exists ::env(MAP_DIR)] ? $::env(MAP_DIR) : "$pnr_dir/congestion"}]
file mkdir $map_dir
if {![file exists $pnr_dir/$stage.odb]} {
  error "congestion_map: no database $pnr_dir/$stage.odb"
}

set ::clock_tree_built 1
read_stage_corners $stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The same clock net rules as global_route.tcl.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {![regexp {clk_(core|half|qtr|ring)} [$net getName]] || [string match *u_* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}

set kinds [dict create]
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set kind data
  if {$type eq "CLOCK"} {
    set kind clock
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GCLK}} {
        set kind clock
        break
      }
    }
  }
  dict set kinds [$net getName] $kind
}

# The first route of global_route.tcl, timing-driven on placement
# parasitics in the functional mode.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
global_route \
  -critical_nets_percentage 10 \
  -congestion_iterations 50 \
  -congestion_report_file $map_dir/congestion.rpt \
  -verbose
unset_case_analysis [get_ports scan_en]
report_wire_length -net * -global_route -file $map_dir/wire_length.txt

# WIRE BY KIND
set file [open $map_dir/wire_length.txt]
set total(clock) 0.0
set total(data) 0.0
set families [dict create]
set read 0
while {[gets $file line] >= 0} {
  if {![regexp {^grt: (\S+) ([0-9.]+) } $line -> name length]} {
    continue
  }
  incr read
  if {![dict exists $kinds $name]} {
    error "congestion_map: net $name of the route is not in the database"
  }
  set kind [dict get $kinds $name]
  set total($kind) [expr {$total($kind) + $length}]
  if {$kind eq "clock"} {
    regsub -all {[0-9]+} $name {#} family
    if {![dict exists $families $family]} {
      dict set families $family 0.0
    }
    dict set families $family [expr {[dict get $families $family] + $length}]
  }
}
close $file
if {$read == 0} {
  error "congestion_map: no net read from $map_dir/wire_length.txt"
}
puts [format "congestion_map: %s: %d nets, wire %.0f um, clock %.0f um (%.1f%%)" $stage $read \
  [expr {$total(clock) + $total(data)}] $total(clock) \
  [expr {100.0 * $total(clock) / ($total(clock) + $total(data))}]]
set ranked [lsort -stride 2 -index 1 -real -decreasing $families]
foreach {family length} [lrange $ranked 0 19] {
  puts [format "congestion_map: clock family %8.0f um  %s" $length $family]
}

# TIMING ON THE ROUTED WIRES
# In the functional mode, with scan_en held low as sign-off holds it.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
puts [format "congestion_map: func setup %.0f ps, TNS %.0f ps, hold %.0f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $map_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $map_dir/setup_paths.rpt
unset_case_analysis [get_ports scan_en]

# PICTURE
proc save_congestion_picture {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::fit
  save_image -width 450 $::map_dir/congestion.png
  # A small copy for the run records, by ImageMagick.
  exec convert $::map_dir/congestion.png -resize 380x -colors 32 $::map_dir/congestion_small.png
}
gui::show save_congestion_picture false

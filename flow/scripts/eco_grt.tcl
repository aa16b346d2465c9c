source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# ECO GLOBAL ROUTE
# After the two ECO sessions every signal net is routed again from a new
# global route. The incremental global router gave no guide to the nets
# that the sessions had created (3,812 of them, the split clock nets and
# most hold buffers), and the detailed router then left them unrouted
# without a violation. The guides are kept in the database for the next
# stage.
if {![info exists grt_stage]} {
  set grt_stage eco_grt
  set grt_input 11_2_eco
  set grt_output 11_3_eco_grt
}
read_stage $grt_input

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "$grt_stage: wires of $cleared nets cleared"

# GLOBAL ROUTE
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $pnr_dir/logs/congestion_$grt_stage.rpt \
  -verbose

write_stage $grt_output

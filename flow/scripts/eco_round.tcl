# ECO ROUNDS IN THE SESSION OF THE LAST FULL ROUTE
# Sourced by eco_fix_route after its full detailed route. The detailed
# router can't route new cells among wires drawn in an earlier session: it
# stopped in round 0 with DRT-1231 (a pin of an untouched net without an
# access point) in five tries (runs/eco-6.rst). A second detailed route in
# the session of the first routed 46 hold buffers in 36 minutes, with
# setup unchanged and hold at the repair's own figure. A route of the whole
# block draws the long nets again, so the last repairs are chosen on this
# route's own extraction and routed here.
#
# Each round:
#   1. writes this session's database to eco_round<N>/route.odb;
#   2. extracts it in a session of its own (an extraction here would drop
#      the router's patch wires from the database written later);
#   3. runs eco_fix (register clock pins, data slew, hold in the functional
#      mode and with scan_en free) and then eco_fix_shift (hold under the
#      shift constraints, scan links across clock nets) in sessions of
#      their own on that extraction, since a session holds one mode's
#      constraints; eco_fix_shift writes the state of its database;
#   4. makes this session's database agree with that state, clears the
#      wires of the nets whose pins changed or moved, and routes again:
#      global_route -start_incremental / -end_incremental, then
#      detailed_route.
# Needs: pnr_dir, block, eco_rounds, the route settings.

set eco_round_route_rounds 32

source [file join [file dirname [info script]] eco_state.tcl]

set eco_round_scripts [file dirname [file normalize [info script]]]

proc eco_round_child {round_dir script log} {
  set command [list env PNR_DIR=$round_dir openroad -no_splash -exit -threads $::env(NUM_CORES) \
                 [file join $::eco_round_scripts $script]]
  set t0 [clock seconds]
  if {[catch {exec {*}$command > $round_dir/logs/$log 2>@1} message]} {
    error "eco_round: $script stopped ($message); see $round_dir/logs/$log"
  }
  # The child's own summary lines.
  set file [open $round_dir/logs/$log]
  foreach line [split [read $file] \n] {
    if {[regexp {^eco_round_} $line]} {
      puts "  $line"
    }
  }
  close $file
  puts "eco_round: $script [expr {[clock seconds] - $t0}] s"
}

proc eco_round_unrouted {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

if {![info exists eco_round_first]} {
  set eco_round_first 1
}
for {set eco_round $eco_round_first} {$eco_round <= $eco_rounds} {incr eco_round} {
  set round_dir $pnr_dir/eco_round$eco_round
  file delete -force $round_dir
  file mkdir $round_dir/logs
  write_db $round_dir/route.odb
  eco_round_child $round_dir eco_round_extract.tcl extract.log
  eco_round_child $round_dir eco_round_fix.tcl fix.log
  eco_round_child $round_dir eco_round_shift.tcl shift.log

  global_route -start_incremental
  set touched [eco_apply_state $round_dir/logs/state.tsv]
  set cleared 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  connect_supplies
  global_route -end_incremental
  puts "eco_round $eco_round: [llength $touched] nets touched, $cleared wires cleared"

  # The round's route may take more rounds than the full one. In every
  # detailed route of this block the router turns to "guides tiles" rounds
  # once fewer than 100 violations remain, and to a "stubborn tiles" round
  # when those stop falling; each stubborn round took the count left to 0
  # to 2 (runs/eco-9.rst lists the routes). The round's route came to its
  # guides tiles rounds late: on eco-7 at round 14 (56, 32, 30 left when
  # the cap of 16 stopped it), on eco-8 at round 21 (91, 48, 47, 47 when
  # the cap of 24 stopped it, one round before its stubborn round). All
  # were in one window of the count array (runs/eco-7.rst, runs/eco-8.rst).
  # The router stops at 0, so the cap costs time only where it is stuck.
  set t0 [clock seconds]
  detailed_route \
    -droute_end_iter $eco_round_route_rounds \
    -or_seed 1 \
    -output_drc $round_dir/logs/route_drc.rpt \
    -verbose 1
  puts "eco_round $eco_round: detailed route [expr {[clock seconds] - $t0}] s"
  set unrouted [eco_round_unrouted]
  if {[llength $unrouted] > 0} {
    error "eco_round $eco_round: [llength $unrouted] signal nets have no wires, such as [lrange $unrouted 0 4]"
  }
}

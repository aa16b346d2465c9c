source [file join [file dirname [info script]] views.tcl]

# DETAILED ROUTE OF ECO_FIX'S CHANGES AMONG THE WIRES OF ECO_ROUTE
# eco_fix adds and resizes cells on eco_route's extraction and legalizes
# only those. Its changes are routed here among eco_route's wires, which
# every other net keeps, so that their timing stays as eco_fix read it:
# each full route of this block drew the long nets again and moved hold by
# 50 to 100 ps (runs/eco-6.rst), and took 1.5 to 3 hours (runs/eco-9.rst).
#
# The detailed router of this installation stops in round 0 with DRT-1231
# ("Pin <cell>/<pin> does not have access point") when it meets, in a new session, a
# pin of a kept net (runs/eco-6.rst). It gets past such a stop once the
# wires of the nets of those pins are cleared too, before the one
# incremental global route of the session (runs/eco-10.rst: two stops, then
# a clean route). So the route runs in sessions of its own
# (eco_fix_route_try.tcl); after a stop on DRT-1231 the next session clears
# the nets of every pin that the earlier ones stopped on as well. Any other
# stop ends the stage.
#
# Before the route, eco_fix_shift repairs hold under the shift
# constraints on the same extraction as eco_fix (eco_fix_route_state.tcl).
# One ECO round of eco_round.tcl follows the route in the same session
# (eco_fix_route_try.tcl): a repair on this route's own extraction and a
# route of its changes. Without it, on claims-3, some nets that this route
# drew again came out far longer than their pins need, and the finished
# layout missed functional hold by 184 to 190 ps and setup by 44 ps behind
# them (runs/claims-3.rst).
set eco_fix_route_tries 8

set route_dir $pnr_dir/eco_fix_route
file delete -force $route_dir
file mkdir $route_dir

set eco_fix_route_scripts [file dirname [file normalize [info script]]]

proc eco_fix_route_child {script log} {
  set command [list env ECO_FIX_ROUTE_DIR=$::route_dir openroad -no_splash -exit -threads $::env(NUM_CORES) \
                 [file join $::eco_fix_route_scripts $script]]
  set t0 [clock seconds]
  set failed [catch {exec {*}$command > $::route_dir/$log 2>@1} message]
  puts "eco_fix_route: $script [expr {[clock seconds] - $t0}] s[expr {$failed ? ", stopped" : ""}]"
  return $failed
}

# Shift repair on eco_fix's database and its state (eco_state.tcl), in a
# session of its own (eco_fix_route_state.tcl).
set failed [eco_fix_route_child eco_fix_route_state.tcl state.log]
set file [open $route_dir/state.log]
foreach line [split [read $file] \n] {
  if {[regexp {^eco_fix_(shift|route_state):} $line]} {
    puts "  $line"
  }
}
close $file
if {$failed} {
  error "eco_fix_route: the shift repair or the state of 11_5_eco_fix stopped; see $route_dir/state.log"
}

# Stop pins of earlier tries on this database go here, so that those tries
# are not repeated (13 to 14 minutes each). A new layout starts with none.
set stops {}
set routed 0
for {set try 1} {$try <= $eco_fix_route_tries} {incr try} {
  set file [open $route_dir/clear.txt w]
  puts -nonewline $file [join $stops \n]
  close $file
  set failed [eco_fix_route_child eco_fix_route_try.tcl try$try.log]
  set file [open $route_dir/try$try.log]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^eco_fix_route(_try)?:} $line]} {
      puts "  $line"
    }
  }
  if {!$failed && [regexp -line {^eco_fix_route_try: routed} $text]} {
    set routed 1
    break
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "eco_fix_route: try $try stopped, not on DRT-1231; see $route_dir/try$try.log"
  }
  puts "eco_fix_route: try $try stopped on DRT-1231 at [join $pins {, }]"
  lappend stops {*}$pins
}
if {!$routed} {
  error "eco_fix_route: no route after $eco_fix_route_tries tries; stops at [join $stops {, }]"
}
puts "eco_fix_route: routed in try $try, after [llength $stops] pins without access point"

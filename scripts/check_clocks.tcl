set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$pnr_dir/final.odb"}]
set out [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/checks/clocks"}]
set platform_dir $::env(PLATFORM_DIR)

# TARGETS
# Insertion delay and the east column are read at SS in the functional mode,
# skew at every corner and in both modes.
set limits {
  CLOCK_CORE_INSERTION 350
  CLOCK_DIVIDED_INSERTION 420
  CLOCK_SKEW 80
  CLOCK_CROSSING_SKEW 80
  CLOCK_EAST_LATENCY 360
}
dict for {name value} $limits {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

if {![file exists $odb]} {
  puts "check_clocks: FAIL no database $odb"
  exit 1
}
file mkdir $out

# PARASITICS
# A routed database is extracted once with the platform's rules, and every
# corner reads the same SPEF, since ASAP7 has one rule set. Without routing
# each session estimates from placement.
read_db $odb
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set spef {}
if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $out/final.spef
  write_spef $spef
  puts "check_clocks: parasitics extracted from the routing of $routed nets with rcx_patterns.rules"
} else {
  puts "check_clocks: parasitics estimated from placement, since $odb has no routing"
}

# CORNERS AND MODES
# One session for each, since a session with several corners mixes them in
# the divided clocks' latency.
set ::env(CLOCK_ODB) $odb
set ::env(CLOCK_SPEF) $spef
set ::env(CLOCK_OUT) $out
set openroad [info nameofexecutable]
set script [file join [file dirname [info script]] clock_figures.tcl]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set failed {}
set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : {ss tt ff}}]
foreach corner $corners {
  foreach mode {func shift} {
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_MODE) $mode
    set log $out/$corner.$mode.log
    set start [clock seconds]
    set status [catch {exec $openroad -no_splash -exit -threads $threads $script > $log 2>@1}]
    set file [open $log]
    set lines 0
    while {[gets $file line] >= 0} {
      if {[string match "check_clocks: *" $line]} {
        puts $line
        incr lines
      }
    }
    close $file
    puts "check_clocks: $corner $mode took [expr {[clock seconds] - $start}] s"
    if {$status != 0 || $lines == 0} {
      lappend failed "$corner $mode"
      if {$lines == 0} {
        puts "check_clocks: FAIL $corner $mode printed no figure, see $log"
      }
    }
  }
}

# VERDICT
if {[llength $failed] > 0} {
  puts "check_clocks: FAIL in [join $failed {, }]"
  exit 1
}
puts "check_clocks: PASS"

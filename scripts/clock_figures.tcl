set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set odb $::env(CLOCK_ODB)
set spef $::env(CLOCK_SPEF)
set out $::env(CLOCK_OUT)
set core_insertion $::env(CLOCK_CORE_INSERTION)
set divided_insertion $::env(CLOCK_DIVIDED_INSERTION)
set skew_limit $::env(CLOCK_SKEW)
set crossing_limit $::env(CLOCK_CROSSING_SKEW)
set east_limit $::env(CLOCK_EAST_LATENCY)
set judged_corner ss

set failures 0
proc figure {name value unit limit} {
  set line [format "check_clocks: %s %s %s %.1f %s" $::corner $::mode $name $value $unit]
  if {$limit eq {}} {
    puts "$line, not judged here"
  } elseif {$value > $limit} {
    puts "$line, limit $limit: FAIL"
    incr ::failures
  } else {
    puts "$line, limit $limit: ok"
  }
}
proc miss {message} {
  puts "check_clocks: $::corner $::mode FAIL $message"
  incr ::failures
}

# LIBRARIES
# The file dates are the platform's own choice for each group.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
read_db $odb
suppress_message STA 1212
foreach vt $::env(VT_FLAVORS) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set libs [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib*]
    if {[llength $libs] != 1} {
      puts "check_clocks: FAIL no single $group ${vt}VT $corner_tag library"
      exit 2
    }
    read_liberty [lindex $libs 0]
  }
}
# The macros have a typical view only, which serves every corner.
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc [dict get {func flow/sdc/func.sdc shift flow/sdc/shift.sdc} $mode]

# Figures are nominal, as the targets are, so the derates come off.
unset_timing_derate

# scan_en held at 1 stops every rising edge at the clock gates in the timer,
# which leaves the gated registers with no arrival. The arrival through a
# gate does not depend on its enables, so shift is measured with it free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# PARASITICS
source $platform_dir/setRC.tcl
# A driver whose net has no load, such as an open QN, carries no
# parasitics and does not count.
if {$spef ne {}} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set loaded 0
  set listing 0
  set parsed 0
  foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set listing 1
      incr parsed
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set listing 0
      incr parsed
      incr loaded $partial
    } elseif {$listing && [string trim $line] ne {}} {
      set driver [string trim $line]
      set net NULL
      if {[regexp {^(.*[^\\])/([^/]+)$} $driver -> inst_name pin_name]} {
        set inst [[ord::get_db_block] findInst [string map {\\/ /} $inst_name]]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      } elseif {[[ord::get_db_block] findBTerm $driver] ne "NULL"} {
        set net [[[ord::get_db_block] findBTerm $driver] getNet]
      } else {
        miss "unannotated driver $driver is no pin of the database"
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded
      }
    }
  }
  if {$parsed != 2} {
    miss "the parasitic annotation report could not be read"
  }
  puts "check_clocks: $corner $mode $loaded loaded drivers without full parasitics"
  if {$loaded > 0} {
    miss "the SPEF leaves $loaded loaded drivers without full parasitics"
  }
} else {
  estimate_parasitics -placement
}

# CLOCK PINS
# Register clock pins of flops and macros. Lockup latches open on the other
# edge and carry scan data only, so they are left out.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macro_masters [[$inst getMaster] getName]
  }
}
set macros 0
foreach master [dict keys $macro_masters] {
  foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
    incr macros
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

# The divider stages launch the generated clocks, so they are part of the
# tree and no sink of it. Shift has no generated clock and takes them, and
# each register's functional tree, from the func session of its corner.
set generators {}
set tree_of {}
set tree_file $out/$corner.func_clocks.tsv
if {$mode eq "func"} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
        lappend generators [get_full_name $pin]
      }
    }
  }
} elseif {[file exists $tree_file]} {
  set file [open $tree_file]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name tree
    if {$tree eq "generator"} {
      lappend generators $name
    } else {
      dict set tree_of $name $tree
    }
  }
  close $file
} else {
  miss "no functional clock map $tree_file for the shift trees"
}

set arrival {}
set clock_of {}
set members {}
set unclocked 0
set no_edge 0
dict for {name pin} $sinks {
  if {$name in $generators} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    incr no_edge
    if {$no_edge <= 3} {
      puts "check_clocks: $corner $mode $name has no rising clock arrival"
    }
    continue
  }
  dict set arrival $name $time
  dict set clock_of $name $clocks
  foreach clock $clocks {
    dict lappend members $clock $name
  }
}
puts "check_clocks: $corner $mode [dict size $sinks] register clock pins, $macros macros, [llength $generators] clock generators left out ([join $generators {, }])"
if {$unclocked > 0} {
  miss "$unclocked register clock pins have no clock"
}
if {$no_edge > 0} {
  miss "$no_edge register clock pins have no rising clock arrival"
}

# INSERTION DELAY AND SKEW
# Every clock starts on a clk_core pin edge at time 0, so the arrival at a
# divided register is its latency from the clk_core pin.
set targets [dict create clk_core $core_insertion clk_half $divided_insertion clk_qtr $divided_insertion]
foreach clock [lsort [dict keys $members]] {
  set order [lsort -real -stride 2 -index 1 [concat {*}[lmap name [dict get $members $clock] {list $name [dict get $arrival $name]}]]]
  lassign [lrange $order 0 1] first earliest
  lassign [lrange $order end-1 end] last latest
  set target {}
  if {$corner eq $judged_corner && $mode eq "func" && [dict exists $targets $clock]} {
    set target [dict get $targets $clock]
  }
  puts [format "check_clocks: %s %s %s reaches %d pins from %.1f ps (%s) to %.1f ps (%s)" $corner $mode $clock \
    [expr {[llength $order] / 2}] $earliest $first $latest $last]
  figure "$clock insertion" $latest ps $target
  figure "$clock skew" [expr {$latest - $earliest}] ps $skew_limit
}

# In shift clk_core reaches every tree through the test clock muxes. The
# spread within each functional tree is shown beside the whole clock.
if {$mode eq "func"} {
  set file [open $tree_file w]
  foreach name $generators {
    puts $file "$name\tgenerator"
  }
  dict for {name clocks} $clock_of {
    puts $file "$name\t[join $clocks +]"
  }
  close $file
} else {
  set trees {}
  dict for {name tree} $tree_of {
    if {[dict exists $arrival $name]} {
      dict lappend trees $tree [dict get $arrival $name]
    }
  }
  dict for {tree times} $trees {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "check_clocks: %s %s %s tree from %.1f to %.1f ps, spread %.1f ps" $corner $mode $tree \
      $earliest $latest [expr {$latest - $earliest}]]
  }
}

# CROSSINGS
# For each endpoint of a path between two synchronous clocks, every launch
# register in its fan-in on the other clock makes a pair. Clock-gate enables
# are no flops and are counted apart.
set synchronous {clk_core clk_half clk_qtr}
proc register_clock_pins {inst} {
  set found {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}
if {$mode eq "func"} {
  foreach launch $synchronous {
    foreach capture $synchronous {
      if {$launch eq $capture} {
        continue
      }
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 1000000 -endpoint_path_count 1]
      set pairs 0
      set captures 0
      set gates 0
      set ports 0
      set low 1e9
      set high -1e9
      foreach path_end $ends {
        set endpoint [get_property $path_end endpoint]
        if {[get_property $endpoint is_port]} {
          incr ports
          continue
        }
        set inst [get_cells -of_objects $endpoint]
        set capture_pins {}
        foreach name [register_clock_pins $inst] {
          if {[dict exists $arrival $name] && $capture in [dict get $clock_of $name]} {
            lappend capture_pins $name
          }
        }
        if {[llength $capture_pins] == 0} {
          incr gates
          continue
        }
        set capture_time [dict get $arrival [lindex $capture_pins 0]]
        set launches 0
        foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
          set name [get_full_name $start]
          if {![dict exists $arrival $name] || $launch ni [dict get $clock_of $name]} {
            continue
          }
          set skew [expr {$capture_time - [dict get $arrival $name]}]
          set low [expr {min($low, $skew)}]
          set high [expr {max($high, $skew)}]
          incr launches
        }
        if {$launches > 0} {
          incr captures
          incr pairs $launches
        } else {
          incr ports
        }
      }
      if {[llength $ends] == 0} {
        puts "check_clocks: $corner $mode $launch to $capture has no paths"
        continue
      }
      if {$pairs == 0} {
        puts "check_clocks: $corner $mode $launch to $capture: $gates clock-gate enables and $ports paths from or to ports, no register pair"
        continue
      }
      puts [format "check_clocks: %s %s %s to %s: %d capture pins, %d register pairs, capture minus launch %.1f to %.1f ps" \
        $corner $mode $launch $capture $captures $pairs $low $high]
      puts "check_clocks: $corner $mode $launch to $capture: $gates clock-gate enables and $ports paths from or to ports left out"
      figure "$launch to $capture skew" [expr {max(abs($low), abs($high))}] ps $crossing_limit
    }
  }
} else {
  puts "check_clocks: $corner $mode has one clock, so no crossing between synchronous clocks"
}

# EAST OUTPUT COLUMN
if {$mode eq "func"} {
  set column {}
  foreach start [get_fanin -to [get_ports {pcs_data* pcs_ctrl* pcs_valid}] -startpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name $start]
    if {[dict exists $arrival $name] && "clk_half" in [dict get $clock_of $name]} {
      lappend column [dict get $arrival $name]
    } elseif {[get_property $start is_register_clock]} {
      miss "east output driven from $name, which is not on clk_half"
    }
  }
  if {[llength $column] == 0} {
    miss "no clk_half register drives pcs_data, pcs_ctrl or pcs_valid"
  } else {
    puts [format "check_clocks: %s %s east output column: %d registers, clk_half from %.1f to %.1f ps" $corner $mode \
      [llength $column] [tcl::mathfunc::min {*}$column] [tcl::mathfunc::max {*}$column]]
    figure "east column latency" [tcl::mathfunc::max {*}$column] ps [expr {$corner eq $judged_corner ? $east_limit : {}}]
  }
} else {
  puts "check_clocks: $corner $mode east output column is a functional figure"
}

if {$failures > 0} {
  exit 1
}

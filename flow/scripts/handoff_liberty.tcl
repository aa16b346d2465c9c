source [file join [file dirname [info script]] handoff_views.tcl]

set corner [string toupper $::env(HANDOFF_CORNER)]
set name ilkn_tx_[string tolower $corner]

# MODEL CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc from that
# port, so the model is made from a copy of the functional SDC that has none.
# The copy takes in the common part, which the SDC sources by a path from
# the checkout's root.
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set common {}
set dropped 0
foreach line [split [read_text flow/sdc/common.tcl] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend common $line
  }
}
set sourced 0
set model_sdc {}
foreach line [split [read_text flow/sdc/func.sdc] \n] {
  if {[regexp {^\s*source\s+flow/sdc/common\.tcl\s*$} $line]} {
    incr sourced
    lappend model_sdc {*}$common
  } else {
    lappend model_sdc $line
  }
}
if {$dropped == 0 || $sourced != 1} {
  error "handoff liberty: expected one source of common.tcl and its set_driving_cell lines, found $sourced and $dropped"
}
set model_sdc [join $model_sdc \n]
if {[regexp {set_driving_cell} $model_sdc]} {
  error "handoff liberty: set_driving_cell is left in the functional SDC"
}
file mkdir $handoff_dir/logs
set file [open $handoff_dir/logs/$name.sdc w]
puts $file $model_sdc
close $file

# MODEL
read_handoff_libraries $corner
read_db $final_odb
constrain func $handoff_dir/logs/$name.sdc $handoff_dir/ilkn_tx.spef

puts [format "handoff liberty %s: worst setup slack %.0f ps, worst hold slack %.0f ps" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]
set model $handoff_dir/logs/$name.model.lib
write_timing_model -library_name $name -cell_name ilkn_tx $model

# MODEL ARCS
# Each constraint is read as its pin, related pin, timing type and
# transition, with a scalar value or a table over the output load.
proc model_arcs {path} {
  set file [open $path]
  set arcs [dict create]
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set arcs $pin {}
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict lappend arcs $pin [list $related $type]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} {
      set table [list $related $type $transition]
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
      set table [list $related $type $transition]
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> numbers]} {
      set numbers [split [string map {" " ""} $numbers] ,]
      if {[llength $numbers] == 1} {
        dict set ::model_values [list $pin {*}$table] $numbers
      } else {
        foreach load $index number $numbers {
          dict set ::model_values [list $pin {*}$table [format %.2f $load]] $number
        }
      }
      set table ""
      set index {}
    }
  }
  close $file
  return $arcs
}

# PORTS WITHOUT ARCS
# write_timing_model relates an arc only to a clock that is defined on a
# port, so every port timed on clk_half or clk_qtr comes out bare. The ports
# that it does model, other than the clock pins, serve as the reference for
# the arcs written here.
set model_values [dict create]
set bare_inputs {}
set bare_outputs {}
set reference_inputs {}
set reference_outputs {}
dict for {pin types} [model_arcs $model] {
  if {$pin in {VDD VSS}} {
    continue
  }
  set port [get_ports -quiet $pin]
  if {[llength $port] != 1} {
    error "handoff liberty: model pin $pin is not a port of the design"
  }
  if {[lsearch -glob $types {* *_clock_tree_path}] >= 0} {
    continue
  }
  set direction [get_property $port direction]
  if {[llength $types] > 0} {
    lappend reference_${direction}s $port
  } else {
    lappend bare_${direction}s $port
  }
}
puts "handoff liberty $corner: write_timing_model left [llength $bare_inputs] inputs and [llength $bare_outputs] outputs without arcs"

# DERATES
# write_timing_model leaves the derates out of its arcs, so the arcs written
# here are timed without them too. A top applies its own.
unset_timing_derate

# RELATED PIN
# The divided clocks are generated from clk_core and rise on one of its
# rising edges, so their arcs are related to the clk_core pin. The ratio is
# the multicycle that a top applies in clk_core cycles.
proc clock_relation {clock} {
  if {[get_property $clock is_generated]} {
    set master [get_clocks clk_core]
    set pin clk_core
  } else {
    set master $clock
    set pin [get_full_name [lindex [get_property $clock sources] 0]]
  }
  set ratio [expr {round([get_property $clock period] / [get_property $master period])}]
  return [list $pin $ratio]
}

# ring_clk shares no period with the core clocks, which the timer reports
# again at every query, although each such path is bounded by the SDC.
suppress_message STA 1010

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# INPUT ARCS
# For each endpoint the arc is the data delay from the port less the capture
# clock latency from the clock pin, plus the check margin, as
# write_timing_model forms it. The latency of a divided clock counts from
# the clk_core pin through the divider, at the clk_core edge on which the
# divided clock rises.
set port_clocks [dict create]
set skipped {}

proc input_arcs {ports} {
  set role_types {setup setup_rising hold hold_rising recovery recovery_rising removal removal_rising}
  set arcs [dict create]
  foreach port $ports {
    set pin [get_full_name $port]
    foreach transition {rise fall} {
      set path_ends [find_timing_paths -${transition}_from $port -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach path_end $path_ends {
        set end [get_full_name [$path_end pin]]
        if {![$path_end is_check]} {
          lappend ::skipped "$pin to $end is not a register check"
          continue
        }
        set edge [$path_end target_clk_edge]
        set role [$path_end check_role]
        if {[$edge transition] ne "^"} {
          lappend ::skipped "$pin to $end is captured on a falling edge"
          continue
        }
        if {![dict exists $role_types $role]} {
          lappend ::skipped "$pin to $end has a $role check"
          continue
        }
        set start [get_property [lindex [get_property $path_end points] 0] arrival]
        set data [expr {[picoseconds [$path_end data_arrival_time]] - $start}]
        set latency [picoseconds [$path_end target_clk_delay]]
        set margin [picoseconds [$path_end margin]]
        if {[$path_end min_max] eq "max"} {
          set value [expr {$data - $latency + $margin}]
        } else {
          set value [expr {$latency - $data + $margin}]
        }
        set related [lindex [clock_relation [$edge clock]] 0]
        set key [list $pin $related [dict get $role_types $role] $transition]
        if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
          dict set arcs $key $value
        }
        dict set ::port_clocks $pin [get_name [$edge clock]] 1
      }
    }
  }
  return $arcs
}

# OUTPUT ARCS
# The output delays are set to zero on each port's own launch clock without
# a reference pin, so that the worst path to a port is its latest arrival.
# A divided clock's launch edge is the clk_core edge on which it rises, so
# the arrival counts from that edge at the clk_core pin. The timer takes a
# new port load only once the SPEF is read again.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

proc output_arcs {ports} {
  set launch [dict create]
  foreach port $ports {
    set pin [get_full_name $port]
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 100] {
      set clock [get_property $path_end startpoint_clock]
      if {$clock eq "" || ![$path_end is_output_delay]} {
        lappend ::skipped "$pin has a path from [get_full_name [get_property $path_end startpoint]] with no launch clock"
        continue
      }
      dict lappend launch $pin [get_name $clock]
    }
  }
  dict for {pin clocks} $launch {
    set port [get_ports $pin]
    unset_output_delay $port
    foreach clock [lsort -unique $clocks] {
      set_output_delay 0 -clock [get_clocks $clock] -add_delay $port
    }
  }

  set delays [dict create]
  foreach load $::loads {
    set_load -pin_load $load [get_ports [dict keys $launch]]
    load_parasitics $::handoff_dir/ilkn_tx.spef
    dict for {pin clocks} $launch {
      set port [get_ports $pin]
      foreach transition {rise fall} {
        foreach path_end [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 100] {
          set clock [get_property $path_end startpoint_clock]
          set related [lindex [clock_relation $clock] 0]
          set arrival [picoseconds [$path_end data_arrival_time]]
          set launch_clock_pin [get_property [lindex [get_property $path_end points] 0] arrival]
          if {$launch_clock_pin < 0 || $launch_clock_pin >= [get_property $clock period]} {
            error "handoff liberty: the path to $pin starts $launch_clock_pin ps after an edge of [get_name $clock], not on its first rising edge"
          }
          set key [list $pin $related $transition $load]
          if {![dict exists $delays $key] || $arrival > [lindex [dict get $delays $key] 0]} {
            dict set delays $key [list $arrival [get_property $port slew_max_$transition]]
          }
          dict set ::port_clocks $pin [get_name $clock] 1
        }
      }
    }
  }
  return $delays
}

# ARCS OF EVERY PORT
# The ports that write_timing_model modelled are timed as well, so that its
# figures check the steps above. One pass serves both, since each output
# load costs a reading of the SPEF.
set input_values [input_arcs [concat $reference_inputs $bare_inputs]]
set output_values [output_arcs [concat $reference_outputs $bare_outputs]]

set reference [dict create]
foreach port [concat $reference_inputs $reference_outputs] {
  dict set reference [get_full_name $port] 1
}
set arcs [dict create]
set delays [dict create]
set reference_arcs [dict create]
set reference_delays [dict create]
dict for {key value} $input_values {
  if {[dict exists $reference [lindex $key 0]]} {
    dict set reference_arcs $key $value
  } else {
    dict set arcs $key $value
  }
}
dict for {key value} $output_values {
  if {[dict exists $reference [lindex $key 0]]} {
    dict set reference_delays $key $value
  } else {
    dict set delays $key $value
  }
}
set file [open $handoff_dir/logs/$name.arcs w]
puts $file [list arcs $arcs delays $delays port_clocks $port_clocks]
close $file

# REFERENCE
# The steps must give write_timing_model's constraints within 1 ps. Its
# delays are compared at the loads that both tables hold and only reported,
# since it may count the wire inside the block apart from the load.
proc compare {values lookup} {
  set compared 0
  set worst 0.0
  set worst_key {}
  dict for {key value} $values {
    set model_key [{*}$lookup $key]
    if {![dict exists $::model_values $model_key]} {
      continue
    }
    set difference [expr {abs([lindex $value 0] - [dict get $::model_values $model_key])}]
    incr compared
    if {$difference > $worst} {
      set worst $difference
      set worst_key $key
    }
  }
  return [list $compared $worst $worst_key]
}

proc same_key {key} {
  return $key
}

proc delay_key {key} {
  lassign $key pin related transition load
  return [list $pin $related rising_edge $transition [format %.2f $load]]
}

lassign [compare $reference_arcs same_key] compared worst worst_key
puts [format "handoff liberty %s: %d of %d write_timing_model constraints reproduced, worst difference %.2f ps (%s)" \
  $corner $compared [dict size $reference_arcs] $worst $worst_key]
if {$compared == 0 || $worst > 1.0} {
  error "handoff liberty: the constraints of write_timing_model are not reproduced"
}
lassign [compare $reference_delays delay_key] compared worst worst_key
puts [format "handoff liberty %s: %d write_timing_model delays compared, worst difference %.2f ps (%s)" \
  $corner $compared $worst $worst_key]

# TIMING GROUPS
proc values {numbers} {
  set text {}
  foreach number $numbers {
    lappend text [format %.5f $number]
  }
  return [join $text ", "]
}

proc relation_comment {pin} {
  set parts {}
  foreach clock [dict keys [dict get $::port_clocks $pin]] {
    set ratio [lindex [clock_relation [get_clocks $clock]] 1]
    if {$ratio > 1} {
      lappend parts "$clock, at the clk_core edge on which it rises, multicycle $ratio"
    } else {
      lappend parts $clock
    }
  }
  return "/* [join $parts {; }] */"
}

set groups [dict create]
dict for {key value} $arcs {
  lassign $key pin related type transition
  dict set groups $pin [list $related $type] $transition $value
}
set text [dict create]
dict for {pin arc_types} $groups {
  set lines [list "      [relation_comment $pin]"]
  dict for {arc values} $arc_types {
    lassign $arc related type
    lappend lines "      timing() {" "        related_pin : \"$related\";" "        timing_type : $type;"
    foreach transition {rise fall} {
      if {[dict exists $values $transition]} {
        lappend lines "        ${transition}_constraint(scalar) {" \
          "          values(\"[values [list [dict get $values $transition]]]\");" "        }"
      }
    }
    lappend lines "      }"
  }
  dict set text $pin $lines
}

set output_arcs [dict create]
dict for {key value} $delays {
  lassign $key pin related transition load
  dict lappend output_arcs [list $pin $related] [list $transition $load {*}$value]
}
dict for {pin_related entries} $output_arcs {
  lassign $pin_related pin related
  set lines [list "      timing() {" "        related_pin : \"$related\";" "        timing_type : rising_edge;"]
  foreach transition {rise fall} {
    set cell {}
    set slew {}
    foreach load $loads {
      set found 0
      foreach entry $entries {
        lassign $entry entry_transition entry_load arrival port_slew
        if {$entry_transition eq $transition && $entry_load == $load} {
          lappend cell $arrival
          lappend slew $port_slew
          incr found
        }
      }
      if {$found != 1} {
        error "handoff liberty: $pin has no $transition delay from $related at $load fF"
      }
    }
    lappend lines "        cell_$transition\(port_load) {" "          index_1(\"[values $loads]\");" \
      "          values(\"[values $cell]\");" "        }" \
      "        ${transition}_transition(port_load) {" "          index_1(\"[values $loads]\");" \
      "          values(\"[values $slew]\");" "        }"
  }
  lappend lines "      }"
  if {![dict exists $text $pin]} {
    dict set text $pin [list "      [relation_comment $pin]"]
  }
  dict set text $pin [concat [dict get $text $pin] $lines]
}

# LIBRARY
# The model is copied with the new timing groups placed at the end of each
# bare pin's group and one load template ahead of the cell. The clock pins'
# min_clock_tree_path and max_clock_tree_path groups are left out. OpenSTA
# takes them off the clock arrival at every setup and hold check of the
# cell, while the constraints already count from the clock pin, so a top
# would see the hold checks about one insertion delay too early.
set input [open $model]
set output [open $handoff_dir/$name.lib w]
set pin ""
set closing ""
set template_written 0
set group {}
set group_closing ""
set insertion [dict create]
while {[gets $input line] >= 0} {
  if {$group_closing ne ""} {
    lappend group $line
    if {$line ne $group_closing} {
      continue
    }
    set group_closing ""
    if {[regexp {timing_type\s*:\s*(m(?:in|ax)_clock_tree_path)} [join $group \n] -> type]} {
      foreach {match transition value} [regexp -all -inline {cell_(rise|fall)\(scalar\)\s*\{\s*values\("([^"]+)"\)} [join $group \n]] {
        dict set insertion "$pin $type $transition" $value
      }
    } else {
      puts $output [join $group \n]
    }
    continue
  }
  if {!$template_written && [regexp {^\s*cell\s*\(} $line]} {
    puts $output "  lu_table_template(port_load) {"
    puts $output "    variable_1 : total_output_net_capacitance;"
    puts $output "    index_1(\"[values $loads]\");"
    puts $output "  }"
    set template_written 1
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
    set closing "$indent\}"
  } elseif {$pin ne "" && [regexp {^(\s*)timing\(\)\s*\{} $line -> indent]} {
    set group [list $line]
    set group_closing "$indent\}"
    continue
  } elseif {$pin ne "" && $line eq $closing} {
    if {[dict exists $text $pin]} {
      puts $output [join [dict get $text $pin] \n]
    }
    set pin ""
  }
  puts $output $line
}
close $input
close $output
if {$group_closing ne "" || [dict size $insertion] == 0} {
  error "handoff liberty: the clock tree path groups of $model were not found"
}
dict for {key value} $insertion {
  puts "handoff liberty $corner: left out $key $value ps"
}

# SUMMARY
set file [open $handoff_dir/logs/$name.skipped w]
puts $file [join $skipped \n]
close $file
set counts [dict create]
dict for {pin clocks} $port_clocks {
  if {[dict exists $reference $pin]} {
    continue
  }
  foreach clock [dict keys $clocks] {
    dict incr counts $clock
  }
}
dict for {clock count} $counts {
  lassign [clock_relation [get_clocks $clock]] related ratio
  puts "handoff liberty $corner: $count ports on $clock given arcs against $related, multicycle $ratio"
}
puts "handoff liberty $corner: [llength $skipped] path ends not modelled, listed in logs/$name.skipped"

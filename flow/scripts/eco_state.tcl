# DATABASE STATE OF AN ECO ROUND
# The ECO rounds of eco_fix_route choose their cells in sessions of their
# own (one set of constraints a session) on a copy of the routed database,
# and the route session then makes the same changes to its own database, so
# that its router keeps the pin access and the wires of the first route.
# eco_write_state lists every cell (master, place, orientation, status),
# every signal net and every signal pin's net; eco_apply_state makes the
# database of this session agree with such a list and returns the nets
# whose pins changed or moved.

proc eco_supply_net {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

proc eco_write_state {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    puts $file "I\t$name\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]\t[$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![eco_supply_net $net]} {
        puts $file "C\t$name\t[[$iterm getMTerm] getName]\t[$net getName]"
      }
    }
  }
  foreach net [$block getNets] {
    if {![eco_supply_net $net]} {
      puts $file "N\t[$net getName]\t[$net getSigType]"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![eco_supply_net $net]} {
      puts $file "B\t[$bterm getName]\t[$net getName]"
    }
  }
  puts $file "E"
  close $file
}

proc eco_apply_state {file_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set file [open $file_name]
  set insts {}
  set conns {}
  set nets {}
  set bterms {}
  set ended 0
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      I { dict set insts [lindex $fields 1] [lrange $fields 2 end] }
      C { dict set conns [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
      N { dict set nets [lindex $fields 1] [lindex $fields 2] }
      B { dict set bterms [lindex $fields 1] [lindex $fields 2] }
      E { set ended 1 }
      default { error "eco_apply_state: unread line in $file_name: $line" }
    }
  }
  close $file
  if {!$ended || [dict size $insts] == 0} {
    error "eco_apply_state: $file_name is incomplete"
  }

  set touched {}
  set counts {nets 0 cells 0 masters 0 moves 0 removed 0 pins 0 ports 0 nets_removed 0}
  # New nets.
  dict for {name sig_type} $nets {
    if {[$block findNet $name] eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType $sig_type
      dict incr counts nets
    }
  }
  # Cells: new ones, other masters, other places.
  dict for {name entry} $insts {
    lassign $entry master_name x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco_apply_state: no master $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      dict incr counts cells
    } else {
      if {[[$inst getMaster] getName] ne $master_name} {
        if {![$inst swapMaster [$db findMaster $master_name]]} {
          error "eco_apply_state: $name can't take $master_name"
        }
        dict incr counts masters
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![eco_supply_net $net]} {
            dict set touched [$net getName] 1
          }
        }
      }
      lassign [$inst getLocation] old_x old_y
      if {$old_x == $x && $old_y == $y && [$inst getOrient] eq $orient} {
        continue
      }
      dict incr counts moves
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![eco_supply_net $net]} {
          dict set touched [$net getName] 1
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  # Cells that the list no longer has.
  foreach inst [$block getInsts] {
    if {![dict exists $insts [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![eco_supply_net $net]} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      dict incr counts removed
    }
  }
  # Signal pins on the nets of the list.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set wanted [expr {[dict exists $conns $name] ? [dict get $conns $name] : {}}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net ne "NULL" && [eco_supply_net $net]} {
        continue
      }
      set current [expr {$net eq "NULL" ? "" : [$net getName]}]
      set target [expr {[dict exists $wanted $pin] ? [dict get $wanted $pin] : ""}]
      if {$current eq $target} {
        continue
      }
      if {$current ne ""} {
        dict set touched $current 1
        $iterm disconnect
      }
      if {$target ne ""} {
        $iterm connect [$block findNet $target]
        dict set touched $target 1
      }
      dict incr counts pins
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [eco_supply_net $net]} {
      continue
    }
    set current [expr {$net eq "NULL" ? "" : [$net getName]}]
    set name [$bterm getName]
    set target [expr {[dict exists $bterms $name] ? [dict get $bterms $name] : ""}]
    if {$current ne $target} {
      error "eco_apply_state: port $name moves from net '$current' to '$target'"
    }
  }
  # Signal nets that the list no longer has.
  foreach net [$block getNets] {
    if {![eco_supply_net $net] && ![dict exists $nets [$net getName]]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
        error "eco_apply_state: net [$net getName] is gone from the list but still has pins"
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      dict incr counts nets_removed
    }
  }
  puts "eco_apply_state: $counts, [dict size $touched] nets touched"
  return [dict keys $touched]
}

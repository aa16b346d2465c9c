# ECO LEGALIZATION
# New and resized cells are legalized with the unchanged cells within
# $radius um of them free to shift, and every other cell of the routed
# database locked. With all unchanged cells locked, the clock gates that
# eco_prepare sized up found room only in gaps of the count arrays, a mean
# of 6.4 um and up to 29 um away (201 over 10 um), and their clock wires
# then put up to 140 ps of skew on the count registers' scan links (eco-3a,
# hold -74 ps after routing). With the neighbours within 3 um free, a trial
# on route-3 moved the gates 0.09 um on average (at most 2.4 um) and 2,562
# neighbours 0.9 um on average (at most 7.6 um). Every wire is routed again
# from a new global route after the ECO, so the shifted neighbours cost no
# patching.
set eco_free_radius 3.0               ;# um

# unchanged is a command prefix that returns 1 for an unchanged cell of the
# routed database.
proc eco_legalize {unchanged} {
  set block [ord::get_db_block]
  set radius [ord::microns_to_dbu $::eco_free_radius]
  set bin [expr {5 * $radius}]
  set changed {}
  set boxes {}
  set before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[{*}$unchanged $inst]} {
      continue
    }
    dict set changed $inst 1
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $radius}]
    set y0 [expr {[$box yMin] - $radius}]
    set x1 [expr {[$box xMax] + $radius}]
    set y1 [expr {[$box yMax] + $radius}]
    for {set gx [expr {$x0 / $bin}]} {$gx <= $x1 / $bin} {incr gx} {
      for {set gy [expr {$y0 / $bin}]} {$gy <= $y1 / $bin} {incr gy} {
        dict lappend boxes $gx,$gy [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed $inst]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    if {[dict exists $boxes $key]} {
      foreach area [dict get $boxes $key] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      dict set before $inst [$inst getLocation]
      incr free
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  set farthest 0
  dict for {inst location} $before {
    lassign $location x y
    lassign [$inst getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance > 0} {
      incr moved
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  return [format "%d new or resized cells, %d neighbours free, %d of them moved, at most %.2f um" \
    [dict size $changed] $free $moved [ord::dbu_to_microns $farthest]]
}

set usage "usage: tclsh check_liberty_arcs.tcl \[-constant PATTERNS\] \[-supply NAMES\] LIBERTY..."

# ARGUMENTS
# -constant names the ports that the mode holds at a constant, which need no
# arc. Every pattern must match a port, so that a stale entry shows.
set constant {}
set supply {VDD VSS}
set views {}
for {set i 0} {$i < $argc} {incr i} {
  set argument [lindex $argv $i]
  switch -- $argument {
    -constant { set constant [split [lindex $argv [incr i]] ", "] }
    -supply { set supply [split [lindex $argv [incr i]] ", "] }
    default { lappend views $argument }
  }
}
set constant [lsearch -all -inline -not -exact $constant {}]
if {[llength $views] == 0} {
  puts "check_liberty_arcs: FAIL no view given. $usage"
  exit 1
}

# PARSER
# Groups are followed by their braces, after comments are removed. A timing
# group counts for the innermost pin or bus that holds it, and one on a bus
# counts for each of its bits. A clock pin counts through the arcs that name
# it as their related pin.
proc read_view {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text

  set stack {}
  set arcs [dict create]
  set buses [dict create]
  set cells 0
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      dict set ::related $related 1
    }
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$opens > 1 || $closes > 1 || ($opens == 1 && $closes == 1)} {
      error "line $number holds more than one brace: $line"
    }
    if {$opens == 1} {
      if {![regexp {^\s*([A-Za-z_]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
        error "line $number opens a group that cannot be read: $line"
      }
      switch -- $group {
        cell { incr cells }
        pin { dict set arcs $name [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}] }
        bus { dict set buses $name {} }
        timing {
          set owner {}
          foreach frame [lreverse $stack] {
            if {[lindex $frame 0] in {pin bus}} {
              set owner $frame
              break
            }
          }
          if {$owner eq ""} {
            error "line $number holds a timing group outside a pin"
          }
          lassign $owner kind owner_name
          if {$kind eq "pin"} {
            dict incr arcs $owner_name
          } else {
            dict lappend buses $owner_name timing
          }
        }
      }
      if {$group eq "pin" && [llength $stack] > 0 && [lindex $stack end 0] eq "bus"} {
        dict lappend buses [lindex $stack end 1] $name
      }
      lappend stack [list $group $name]
    } elseif {$closes == 1} {
      if {[llength $stack] == 0} {
        error "line $number closes a group that was not opened"
      }
      set stack [lrange $stack 0 end-1]
    }
  }
  if {[llength $stack] != 0} {
    error "the file ends inside [lindex $stack end 0] [lindex $stack end 1]"
  }
  if {$cells != 1} {
    error "$cells cells, not one"
  }
  dict for {bus members} $buses {
    if {"timing" in $members} {
      foreach member $members {
        if {$member ne "timing"} {
          dict incr arcs $member
        }
      }
    }
  }
  return $arcs
}

# VIEWS
set failed 0
set port_counts {}
foreach view $views {
  if {![file readable $view]} {
    puts "check_liberty_arcs: FAIL $view cannot be read"
    incr failed
    continue
  }
  set related [dict create]
  if {[catch {read_view $view} arcs]} {
    puts "check_liberty_arcs: FAIL $view: $arcs"
    incr failed
    continue
  }

  set ports 0
  set timed 0
  set missing {}
  set held {}
  set unused $constant
  dict for {pin count} $arcs {
    if {$pin in $supply} {
      continue
    }
    incr ports
    set matched 0
    foreach pattern $constant {
      if {[string match $pattern $pin]} {
        set matched 1
        set unused [lsearch -all -inline -not -exact $unused $pattern]
      }
    }
    if {$count > 0 || [dict exists $related $pin]} {
      incr timed
    } elseif {$matched} {
      lappend held $pin
    } else {
      lappend missing $pin
    }
  }
  lappend port_counts $ports

  set verdict PASS
  if {$ports == 0} {
    puts "check_liberty_arcs: $view has no signal port"
    set verdict FAIL
  }
  if {[llength $unused] > 0} {
    puts "check_liberty_arcs: $view has no port that matches [join $unused {, }]"
    set verdict FAIL
  }
  if {[llength $missing] > 0} {
    puts "check_liberty_arcs: $view ports without arcs: [join $missing { }]"
    set verdict FAIL
  }
  if {[llength $held] > 0} {
    puts "check_liberty_arcs: $view constant ports without arcs: [join $held { }]"
  }
  puts "check_liberty_arcs: $verdict $view: $timed of $ports signal ports have arcs, [llength $held] constant, [llength $missing] missing"
  if {$verdict eq "FAIL"} {
    incr failed
  }
}

# VERDICT
if {[llength [lsort -unique $port_counts]] > 1} {
  puts "check_liberty_arcs: FAIL the views have different port counts ([join $port_counts {, }])"
  incr failed
}
if {$failed > 0} {
  puts "check_liberty_arcs: FAIL $failed of [llength $views] views"
  exit 1
}
puts "check_liberty_arcs: PASS [llength $views] views"

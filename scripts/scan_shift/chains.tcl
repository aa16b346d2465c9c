set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(SCAN_NETLIST)
set chains_file $::env(SCAN_CHAINS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVORS) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $netlist
suppress_message ORD 2011
link_design ilkn_tx
set block [ord::get_db_block]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "scan_shift: FAIL $message"
}

# CHAIN PORTS
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  fail "the netlist has no scan_in port"
}

# SCAN FLOPS
set owner {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set owner [$inst getName] {}
  }
}

# Each chain is followed back from its scan_out port, since every net has
# one driver: through buffers and inverters, from QN to SI of a scan flop,
# and from Q to D of a lockup latch, until the net of its scan_in port.
proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return {}
}

set lengths {}
set inverted {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set flops 0
  set latches 0
  set buffers 0
  set inverters 0
  set complete 0
  set before [llength $failures]
  set net NULL
  if {$scan_out eq "NULL"} {
    fail "chain $chain has no scan_out port"
  } else {
    set net [$scan_out getNet]
  }
  set visited {}
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port eq $scan_in} {
      set complete 1
      break
    }
    if {$port ne {}} {
      fail "chain $chain starts at port $port"
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "chain $chain: net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $visited $name]} {
      fail "chain $chain loops through $name"
      break
    }
    dict set visited $name 1
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict get $owner $name] ne {}} {
        fail "$name is in chains [dict get $owner $name] and $chain"
      }
      dict set owner $name $chain
      incr flops
      set next SI
    } elseif {[string match DLL* $master] && $pin eq "Q"} {
      incr latches
      set next D
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      set next A
    } elseif {[string match INV* $master]} {
      incr inverters
      set next A
    } else {
      fail "chain $chain meets $name ($master) at pin $pin"
      break
    }
    set net [[$inst findITerm $next] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: $name has pin $next open"
    }
  }
  if {!$complete && [llength $failures] == $before} {
    fail "chain $chain does not reach $scan_in"
  }
  set invert [expr {($flops + $inverters) % 2}]
  lappend lengths $flops
  lappend inverted $invert
  puts [format "scan_shift: chain %d in the netlist: %d flops, %d lockup latches, %d buffers, %d inverters, %s" \
    $chain $flops $latches $buffers $inverters [expr {$invert ? "inverting" : "not inverting"}]]
}

set orphans 0
dict for {name chain} $owner {
  if {$chain eq {}} {
    incr orphans
    if {$orphans <= 5} {
      puts "scan_shift: $name is in no chain"
    }
  }
}
if {$orphans > 0} {
  fail "$orphans of [dict size $owner] scan flops are in no chain"
}
puts "scan_shift: [dict size $owner] scan flops in the netlist, [expr {[dict size $owner] - $orphans}] in the chains"

# BENCH PARAMETERS
# A broken chain keeps the flops counted back to the break, so the bench
# shows what it shifts.
set longest [tcl::mathfunc::max 0 {*}$lengths]
set file [open $chains_file w]
puts $file "localparam int CHAINS = $chains;"
puts $file "localparam int LONGEST = $longest;"
puts $file "int chain_length \[CHAINS\];"
puts $file "bit chain_invert \[CHAINS\];"
puts $file "initial begin"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $file "  chain_length\[$chain\] = [lindex $lengths $chain];"
  puts $file "  chain_invert\[$chain\] = [lindex $inverted $chain];"
}
puts $file "end"
close $file

if {[llength $failures] > 0} {
  exit 1
}

source [file join [file dirname [info script]] views.tcl]

read_netlist

set db [ord::get_db]
set block [ord::get_db_block]

# TIE FOR THE UNSTITCHED SCAN PINS
# One tie cell holds SE and SI low until the stitch. Its net is kept out of
# repair, which would otherwise buffer a net with one pin per flop.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$primary_vt]
set tie [odb::dbInst_create $block $tie_master u_scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# SWAP
# scan_replace crashes on ASAP7, and swapMaster refuses masters with other
# pins, so each flop is rebuilt under its own name with the scan twin of the
# same drive and threshold.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  if {[unit_of $name] eq "u_clocking"} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $tie_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

$tie_net setDoNotTouch 1

# As a special ground net it also stays out of the placer's nets and its
# routing estimate. Left in, its pin on every flop doubled the routability
# iterations and the placement time.
$tie_net setSigType GROUND
$tie_net setSpecial

# CHECK
# A functional flop that is left without a scan twin would break the chains.
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[unit_of [$inst getName]] eq "u_clocking" || [string match DFFASRHQN* $master]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "plain register [$inst getName] ($master)"
    incr plain
  }
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept clocking flops kept"
if {$plain > 0} {
  error "scan_swap: $plain registers have no scan twin"
}

write_stage 1_scan_swap

source [file join [file dirname [info script]] views.tcl]

read_stage 5_pdn

# TAPS
# The platform's rule: a checkerboard of taps 25 um apart, and a tap as the
# end cap of every row, so the short rows beside the macros get one at each end.
set tap_master TAPCELL_ASAP7_75t_$primary_vt
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

connect_supplies

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts "tapcells: $taps taps"

write_stage 6_tapcells

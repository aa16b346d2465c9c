source [file join [file dirname [info script]] views.tcl]

read_stage $::env(FINISH_INPUT)

# FILL
# Decap cells first, then plain fillers in the gaps that remain.
set fill_cells {}
foreach vt $::env(VT_FLAVORS) {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
connect_supplies
check_placement

# FINAL VIEWS
# The database and DEF are written before extraction, and the netlist with
# and without the physical cells.
write_stage final
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_verilog -include_pwr_gnd $pnr_dir/final_pg.v

set fills 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "FILLER*" [[$inst getMaster] getName]] || [string match "DECAP*" [[$inst getMaster] getName]]} {
    incr fills
  }
}
puts "finish: $fills fill and decap cells"

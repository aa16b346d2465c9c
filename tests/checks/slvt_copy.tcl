read_db $::env(CHECKS_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# RVT TO SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}

write_db $::env(CHECKS_SLVT_ODB)
puts "slvt_copy: $swapped RVT cells swapped to SLVT"

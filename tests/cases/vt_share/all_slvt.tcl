# A clocked slice with every LVT and RVT cell swapped for its SLVT twin.
read_db $::env(BAD_INPUT)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
    $inst swapMaster [$db findMaster $twin]
  }
}
write_db $::env(BAD_OUTPUT)

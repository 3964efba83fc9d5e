# A clocked slice whose hold buffers are all swapped for BUFx12f.
read_db $::env(BAD_INPUT)
set large [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    $inst swapMaster $large
  }
}
write_db $::env(BAD_OUTPUT)

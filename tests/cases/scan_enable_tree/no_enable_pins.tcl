# A placed top whose scan_en reaches the slices but no SE pin.
read_db $::env(BAD_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL"} {
    $enable disconnect
  }
}
source flow/aps_top/scan_enable_tree.tcl

# A routed top whose scan_in[0] also drives a data input of a slice.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aps_slice"} {
    set data [$inst findITerm "wk_valid"]
    $data disconnect
    $data connect $net
    break
  }
}
write_db $::env(BAD_OUTPUT)

# A placed slice whose scan_in[3] also drives the D pin of a scan flop.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set data [$inst findITerm D]
    $data disconnect
    $data connect $net
    break
  }
}
write_db $::env(BAD_OUTPUT)

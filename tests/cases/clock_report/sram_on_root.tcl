# A clocked slice with one payload RAM's clock pin moved onto the clock port's
# own net, ahead of the whole tree.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $root
    break
  }
}
write_db $::env(BAD_OUTPUT)

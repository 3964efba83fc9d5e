# A placed slice with one payload RAM moved 5 um off the north edge and off
# the site grid.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1010}] [expr {$y - 5000}]
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(BAD_OUTPUT)

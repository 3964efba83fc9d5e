# A top with one M4 wire drawn straight across the keep-out, 60 um long and
# with no point inside the keep-out's halo.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {round(0.62 * [$die dx])}]
set y [expr {round([$die dy] / 2.0)}]
set net [odb::dbNet_create $block keepout_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$block getTech] findLayer M4] ROUTED
$encoder addPoint [expr {$x - 30 * $scale}] $y
$encoder addPoint [expr {$x + 30 * $scale}] $y
$encoder end
write_db $::env(BAD_OUTPUT)

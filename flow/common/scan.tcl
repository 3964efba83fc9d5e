# Swaps every DFFHQN for the SDFH of the same drive and threshold, with SE on
# the scan enable port and SI on a tie cell of its own. Both flops take the
# inverse of D to their state, so QN keeps its function.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
  set count 0

  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net

    set tie [odb::dbInst_create $block $tie_master scan_tie_$count]
    set tie_net [odb::dbNet_create $block scan_tie_$count]
    [$tie findITerm $tie_pin] connect $tie_net
    [$scan findITerm SI] connect $tie_net
    incr count
  }
  puts "Swapped $count flops for scan flops."
  return $count
}

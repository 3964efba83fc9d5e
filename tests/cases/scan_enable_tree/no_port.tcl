# A placed top without its scan_en port.
read_db $::env(BAD_INPUT)
odb::dbBTerm_destroy [[ord::get_db_block] findBTerm scan_en]
source flow/aps_top/scan_enable_tree.tcl

proc view_stop {message} {
  puts "FAIL view_spef: $message"
  exit 1
}

# INPUTS
foreach variable {VIEW_ODB VIEW_RCX_RULES VIEW_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    view_stop "$variable is not set"
  }
}
foreach variable {VIEW_ODB VIEW_RCX_RULES} {
  if {![file readable $::env($variable)]} {
    view_stop "$variable: $::env($variable) is not readable"
  }
}
read_db $::env(VIEW_ODB)

# EXTRACTION
# ASAP7 has one set of extraction rules, so every corner's SPEF carries the
# same RC. Each corner is still extracted in a session of its own, from the
# rules that VIEW_RCX_RULES names, as sign-off extracts its corners.
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)} message]} {
  view_stop "extraction: $message"
}
file delete $::env(VIEW_SPEF)
write_spef $::env(VIEW_SPEF)
if {![file exists $::env(VIEW_SPEF)] || [file size $::env(VIEW_SPEF)] == 0} {
  view_stop "no parasitics written, the database may have no routes"
}
puts "view_spef: [[ord::get_db_block] getName] written to $::env(VIEW_SPEF)"

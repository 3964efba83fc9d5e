proc view_stop {message} {
  puts "FAIL view_sdc: $message"
  exit 1
}

# INPUTS
foreach variable {VIEW_ODB VIEW_SPEF VIEW_CORNER VIEW_MODE VIEW_CONSTRAINTS VIEW_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    view_stop "$variable is not set"
  }
}
set corner $::env(VIEW_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  view_stop "VIEW_CORNER is '$corner', not slow, typical or fast"
}
set root [file dirname [file dirname [file normalize [info script]]]]
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64}
source $root/scripts/kit_liberty.tcl
set libraries [kit_libraries $library_dir [dict get {slow SS typical TT fast FF} $corner] $macros]
# The top reads each slice as its timing view at this corner.
if {[info exists ::env(VIEW_BLOCK_LIBERTY)]} {
  lappend libraries {*}$::env(VIEW_BLOCK_LIBERTY)
}

# DESIGN AND PARASITICS
suppress_msg 1212
foreach library $libraries {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    view_stop "Liberty $library: [expr {[file readable $library] ? $message : {not readable}}]"
  }
}
foreach variable {VIEW_ODB VIEW_SPEF} {
  if {![file readable $::env($variable)]} {
    view_stop "$variable: $::env($variable) is not readable"
  }
}
read_db $::env(VIEW_ODB)
if {[catch {read_spef $::env(VIEW_SPEF)} message]} {
  view_stop "$::env(VIEW_SPEF): $message"
}

# CONSTRAINTS
# Read as sign-off reads them (SIGNOFF_MODE set, tree built, from the
# project's root), then written out whole. The port budgets' reference pins
# are chosen at this corner, so each corner gets its own file.
set sdc_out [file normalize $::env(VIEW_SDC)]
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc $::env(VIEW_CONSTRAINTS)} message]} {
  view_stop "$::env(VIEW_CONSTRAINTS) in mode $::env(VIEW_MODE): $message"
}
write_sdc -no_timestamp -digits 3 $sdc_out
puts "view_sdc: [[ord::get_db_block] getName] in mode $::env(VIEW_MODE) at $corner, written to $sdc_out"

# ECO SUMMARY
# Worst hold and setup slack of each mode and corner before and after the
# ECO, from the endpoint tables of both databases.
set table_dir $::env(ECO_TABLE_DIR)

proc worst {file index} {
  set worst ""
  set count 0
  set table [open $file]
  foreach line [split [read $table] \n] {
    set value [lindex [split $line \t] $index]
    if {$value eq ""} {
      continue
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
    if {$value < 0} {
      incr count
    }
  }
  close $table
  if {$worst eq ""} {
    error "eco report: no slack in $file"
  }
  return [list $worst $count]
}

puts [format "%-6s %-8s %14s %14s %14s %14s" mode corner "hold before" "hold after" "setup before" "setup after"]
foreach mode {func shift} {
  foreach corner {slow typical fast} {
    set row {}
    foreach index {1 2} {
      foreach stage {before after} {
        lassign [worst $table_dir/${stage}_${mode}_$corner.tsv $index] value count
        lappend row [format "%.1f (%d)" $value $count]
      }
    }
    puts [format "%-6s %-8s %14s %14s %14s %14s" $mode $corner {*}$row]
  }
}
puts "Slack in ps, with the number of endpoints below zero in brackets."

set list [open $::env(RESULTS_DIR)/5_4_eco_cells.txt]
set cells [llength [split [string trim [read $list]] \n]]
close $list
puts "Cells added: $cells"

set violations 0
set drc [open $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
puts "Router violations: $violations"

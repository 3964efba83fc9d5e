# DECAP FILL
# The top's cells take a few percent of its rows. Filled with one- and
# two-site fillers after routing, the rows held 6.4 million instances, more
# than sign-off could read in the machine's memory. The rows are filled here,
# before detailed routing, so that the router works around the decap cells'
# M1 shapes. Decap cells of up to 22 sites take most of each gap, and the
# plain fillers close the remainder. Each gap takes the threshold flavour of
# its neighbours, so every flavour is offered.
set fill_masters {}
foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {L R SL} {
    lappend fill_masters ${base}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix DECAP_ $fill_masters

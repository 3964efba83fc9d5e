# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and the M5 and M6 straps serve the strips, the spine and
# the west logic. M7 straps cross the slices as well, and M8 and M9 carry the
# supply from the bumps. The cut pitches keep V6 and V8 at the deck's spacing.
# Sign-off's drop analysis draws each slice's current at the middle of its M6
# pins, so a VSS and VDD pair of M7 straps is centred on every slice column.
# The pitch of 11.04 um divides the column pitch of 198.72 um.
# M8 and M9 carry no signals, so their straps are as dense as the drop needs.
# Keep them at 1.8 um, below the deck's 2 um maximum width (M8.W.5, M9.W.5).
# The M8 pitch of 6 um leaves 1.2 um between straps, above the 1 um that the
# technology LEF asks beside metal over 1 um wide. M9 keeps its 8 um pitch
# because the bump sites are placed on its straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 11.04 -offset 1.496
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 3.68
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 3.68
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice brings its supply out on M6 straps, joined to the M7 straps above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells aps_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

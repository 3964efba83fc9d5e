# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps across rows and macros, and M6 straps that
# are the slice's supply pins for the top. The M5 straps stand at 2.7 um,
# because at 5.4 um the slice dropped more than its 0.5% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# SRAM supply pins are M4 bars, reached from the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# REGISTER FILES
# A register file is 6 to 9 um wide, so the core grid crosses it with one or
# two M5 pairs and its thin M4 bars carry the rest. Wide M5 straps at 1.08 um
# feed every part of it.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_32x46 fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3

# The generated via had one 216 x 96 nm M4 patch under its two cuts. In the
# top the register files are empty cells, so each patch stood alone and broke
# M4.W.3 (M4 height an even multiple of 24 nm). VIA45_RF_2CUT (rf_via.lef)
# keeps the two 216 x 24 nm cuts and puts each on its own M4 strip of the
# same size, which the cut class of a 216 nm strap allows with no enclosure.
add_pdn_connect -grid register_files -layers {M4 M5} -fixed_vias VIA45_RF_2CUT
add_pdn_connect -grid register_files -layers {M5 M6}

# M8 AND M9 RESISTANCE
# The platform's RC settings stop at M7, and the final report's drop analysis
# stops on the supply straps of M8 and M9 without a resistance for them.
# The values carry on from M6 and M7 in the same units (kohm per um).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

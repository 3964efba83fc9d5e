# Swaps the first leaf buffer of the slice's register tree for a hold buffer,
# which clocks its registers late and breaks hold into them.
0,/^\( *\)BUFx[0-9]*f\{0,1\}_ASAP7_75t_[LRS]* \(clkbuf_leaf_[0-9]*_clk_tap_[0-9]*\) /s//\1HB4xp67_ASAP7_75t_L \2 /

# CLOCK TREE
# clock_prepare.tcl takes the SRAM clock pins off the clock net, and clock.tcl
# hangs them on the register tree, SRAM_CLOCK_ADVANCE ps early, once it is
# built.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/aps_slice/clock_prepare.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# clock_prepare.tcl builds the root, the centre, the gate buffer and the
# taps, and sets CTS_ARGS itself. Every level is a fast cell: BUFx12f takes
# about 25 ps at the slow corner where BUFx8 took 37 to 40, and the SLVT
# flavour about 5 ps less again. The clock cells are under 2% of all cells.
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_TREE_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL
# The regions are halved in turn, so CLOCK_TAPS is a power of two.
export CLOCK_TAPS = 16
# clock.tcl sizes each tap from this list, fastest first, so that every
# region's registers are clocked with the latest region or gate.
export CLOCK_TAP_SIZES = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SRAM_CLOCK_ADVANCE = 20
export SRAM_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/aps_slice/route.tcl

# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain fillers only.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# CLOCK TREE
# clock_prepare.tcl takes the SRAM clock pins off the clock net, and clock.tcl
# hangs them on the register tree, SRAM_CLOCK_ADVANCE ps early, once it is
# built.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/aps_slice/clock_prepare.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SRAM_CLOCK_ADVANCE = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/aps_slice/route.tcl

# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain fillers only.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

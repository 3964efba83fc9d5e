export PLATFORM = asap7

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/common/synth_icg.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# CORNERS FOR REPAIR
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
# The typical view serves only the slice abstract that sign-off reads at the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)

# FLOORPLAN AND PLACEMENT
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/place_repair.tcl
export MIN_ROUTING_LAYER = M2
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The flow's SDC_FILE is gone by the tree stage, so clock.tcl reads it as
# BLOCK_SDC_FILE.
export BLOCK_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10

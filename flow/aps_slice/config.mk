export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common/config.mk

export DESIGN_NAME = aps_slice
export DESIGN_NICKNAME = aps_slice
SLICE_SOURCES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv $(PROJECT_DIR)/rtl/common/*.sv))
export VERILOG_FILES = $(SLICE_SOURCES)
export SDC_FILE = $(PROJECT_DIR)/constraints/aps_slice.sdc

# MACROS
# The SRAM and register file views are typical only, and serve both corners.
SLICE_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64
# rf_via.lef holds the register files' power via, which the router, the GDS
# merge and the grid all read as a technology via.
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(PROJECT_DIR)/flow/aps_slice/rf_via.lef
export MACRO_SLOW_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export MACRO_FAST_LIBS = $(MACRO_SLOW_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline below is the plan's. floorplan.tcl keeps its 512 rows and sets
# the width from the synthesized area at SLICE_UTILIZATION. The core starts
# 2.16 um in from the north and south edges, a whole number of rows and of M4
# tracks, so that the outer rails keep their vias and macro pins stay on track.
export DIE_AREA = 0 0 152.064 138.24
export CORE_AREA = 0 2.16 152.064 136.08
export SLICE_UTILIZATION = 0.53
# The outline goal is at most 26,000 um2, so at 138.24 um of height the width
# stops at 187.92 um, the last 0.432 um step below it. The RTL's growth since
# the freeze then raises the utilization instead of the outline.
export SLICE_MAX_WIDTH = 187.92
export SLICE_PLACEMENT_GROWTH = 1.06
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.58
export SCAN_CHAINS = core_clk 0 8

# The clock tree, routing and finishing settings are kept apart, so that a
# change there restarts the flow at the tree and not at synthesis.
include $(PROJECT_DIR)/flow/aps_slice/layout.mk

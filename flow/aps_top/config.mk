export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common/config.mk

export DESIGN_NAME = aps_top
export DESIGN_NICKNAME = aps_top
# The slice and macro sources are read for their ports only: aps_slice is a
# black box here.
TOP_SOURCES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv $(PROJECT_DIR)/rtl/common/*.sv \
  $(PROJECT_DIR)/rtl/slice/*.sv $(PROJECT_DIR)/models/*.v))
export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(PROJECT_DIR)/constraints/aps_top.sdc

# SLICES
# The slices are hardened blocks, read as the slice flow's LEF and one
# Liberty view a corner, written from the routed slice (make abstract-slice),
# and merged from its GDS.
SLICE_RESULTS = $(PROJECT_DIR)/build/aps_slice/results/asap7/aps_slice/base
export ADDITIONAL_LEFS = $(SLICE_RESULTS)/aps_slice.lef
export MACRO_SLOW_LIBS = $(SLICE_RESULTS)/aps_slice_slow.lib
export MACRO_FAST_LIBS = $(SLICE_RESULTS)/aps_slice_fast.lib
export TRUNK_SLICE_INSERTION = $(SLICE_RESULTS)/aps_slice_insertion.txt
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds
export SYNTH_BLACKBOXES = aps_slice

# FLOORPLAN
# floorplan.tcl derives the outline (2:1) from the slice's size. The values
# below are the plan's, and the spine and west region are the least it keeps.
export DIE_AREA = 0 0 717.12 358.56
export CORE_AREA = 0 2.16 717.12 356.4
export TOP_STRIP = 8.64
export TOP_SPINE = 64.8
export TOP_WEST = 60.0
export TOP_CHANNEL = 10.8
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The slices block M1 to M6 over two thirds of the die, which the placer's
# congestion estimate reads as overflow that no spreading can relieve. The
# top's cells fill a few percent of the free area, so routability mode is off.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.50
export SCAN_CHAINS = core_clk 8 1 axi_clk 9 1
# The top's hook after global placement stitches the chains and then builds
# the scan_en tree, which the slice does not need.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl

# The clock tree, routing and finishing settings are kept apart, so that a
# change there restarts the flow at the tree and not at synthesis.
include $(PROJECT_DIR)/flow/aps_top/layout.mk

.PHONY: synth-slice floorplan-slice gpl-slice place-slice abstract-slice
.PHONY: synth-top floorplan-top place-top
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top test-check-floorplan

# ORFS
# Every run uses 8 threads, so that results repeat. DONT_USE_CELLS goes on the
# command line because the platform overwrites it: DFFHQx4 has no scan twin.
FLOW_HOME ?= /opt/orfs/flow
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=8 \
  DONT_USE_CELLS="$(DONT_USE)"
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/aps_slice/config.mk WORK_HOME=$(CURDIR)/build/aps_slice
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/aps_top/config.mk WORK_HOME=$(CURDIR)/build/aps_top
SLICE_RESULTS = build/aps_slice/results/asap7/aps_slice/base
TOP_RESULTS = build/aps_top/results/asap7/aps_top/base

# STAGE KEYS
# A stage runs again when the content of its inputs changes. Each key file
# holds a hash of those inputs and is rewritten only when the hash differs, so
# make never compares the dates of files that the flow itself writes.
content_hash = $(firstword $(shell cat $(sort $(1)) /dev/null | sha256sum))
define stage_key
$(shell mkdir -p $(dir $(1)) && (echo '$(2)' | cmp -s - $(1) || echo '$(2)' > $(1)))
endef

SLICE_SOURCES ?= $(wildcard rtl/slice/*.sv rtl/common/*.sv)
TOP_SOURCES ?= $(wildcard rtl/top/*.sv rtl/common/*.sv rtl/slice/*.sv models/*.v)
SYNTH_SCRIPTS = flow/common/config.mk flow/common/synth_icg.tcl flow/common/aps_icg_map.v \
  constraints/electrical.sdc
FLOORPLAN_SCRIPTS = flow/common/scan.tcl flow/common/pins.tcl flow/common/blocks.tcl
PLACE_SCRIPTS = flow/common/stitch.tcl flow/common/place_repair.tcl

SLICE_STAMPS = build/aps_slice/stamps
$(call stage_key,$(SLICE_STAMPS)/synth.key,$(call content_hash,$(SLICE_SOURCES) $(SYNTH_SCRIPTS) $(wildcard constraints/aps_slice*.sdc) flow/aps_slice/config.mk) $(DONT_USE) $(sort $(SLICE_SOURCES)))
$(call stage_key,$(SLICE_STAMPS)/floorplan.key,$(call content_hash,$(FLOORPLAN_SCRIPTS) flow/aps_slice/floorplan.tcl flow/aps_slice/pdn.tcl))
$(call stage_key,$(SLICE_STAMPS)/place.key,$(call content_hash,$(PLACE_SCRIPTS)))

TOP_STAMPS = build/aps_top/stamps
$(call stage_key,$(TOP_STAMPS)/synth.key,$(call content_hash,$(TOP_SOURCES) $(SYNTH_SCRIPTS) $(wildcard constraints/aps_top*.sdc) flow/aps_top/config.mk) $(DONT_USE) $(sort $(TOP_SOURCES)))
$(call stage_key,$(TOP_STAMPS)/floorplan.key,$(call content_hash,$(FLOORPLAN_SCRIPTS) flow/aps_top/floorplan.tcl flow/aps_top/pdn.tcl))
$(call stage_key,$(TOP_STAMPS)/place.key,$(call content_hash,$(PLACE_SCRIPTS)))

# SLICE
synth-slice: $(SLICE_STAMPS)/synth.done
floorplan-slice: $(SLICE_STAMPS)/floorplan.done
gpl-slice: $(SLICE_STAMPS)/gpl.done
place-slice: $(SLICE_STAMPS)/place.done
abstract-slice: $(SLICE_STAMPS)/abstract.done

$(SLICE_STAMPS)/synth.done: $(SLICE_STAMPS)/synth.key
	$(SLICE_FLOW) clean_synth
	$(SLICE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(SLICE_STAMPS)/floorplan.done: $(SLICE_STAMPS)/synth.done $(SLICE_STAMPS)/floorplan.key
	$(SLICE_FLOW) do-floorplan
	touch $@

$(SLICE_STAMPS)/gpl.done: $(SLICE_STAMPS)/floorplan.done $(SLICE_STAMPS)/place.key
	$(SLICE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(SLICE_STAMPS)/place.done: $(SLICE_STAMPS)/gpl.done
	$(SLICE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=3_report
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=3_image \
	  OR_ARGS=-gui IMAGE_STAGE=3_place IMAGE_FILE=$(CURDIR)/build/aps_slice/aps_slice_placed.png
	touch $@

# The top reads the slice's LEF and one Liberty view a corner, each written in
# a session of its own.
$(SLICE_STAMPS)/abstract.done: $(SLICE_STAMPS)/place.done
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_CORNER=slow
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  ABSTRACT_CORNER=fast
	touch $@

# TOP
synth-top: $(TOP_STAMPS)/synth.done
floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/place.done

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.key $(SLICE_STAMPS)/abstract.done
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/floorplan.key
	$(TOP_FLOW) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.key
	$(TOP_FLOW) do-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=3_report
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=3_image \
	  OR_ARGS=-gui IMAGE_STAGE=3_place IMAGE_FILE=$(CURDIR)/build/aps_top/aps_top_placed.png
	touch $@

# CHECKS
# CHECK_STAGE picks the database; CI checks the slice after global placement.
CHECK_STAGE ?= 3_place
CHECK_FLOORPLAN = openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	CHECK_DESIGN=aps_slice CHECK_ODB=$(SLICE_RESULTS)/$(CHECK_STAGE).odb \
	  CHECK_CONFIG=flow/aps_slice/config.mk $(CHECK_FLOORPLAN)

check-floorplan-top:
	CHECK_DESIGN=aps_top CHECK_ODB=$(TOP_RESULTS)/$(CHECK_STAGE).odb \
	  CHECK_CONFIG=flow/aps_top/config.mk $(CHECK_FLOORPLAN)

# The check must fail on a slice with a displaced macro and a wrong layer
# setting, and on a database that is not there.
test-check-floorplan: $(SLICE_STAMPS)/place.done
	mkdir -p build/tests
	BAD_INPUT=$(SLICE_RESULTS)/3_place.odb BAD_OUTPUT=build/tests/bad_slice.odb \
	  openroad -no_init -exit tests/cases/check_floorplan/bad_slice.tcl
	! CHECK_DESIGN=aps_slice CHECK_ODB=build/tests/bad_slice.odb \
	  CHECK_CONFIG=tests/cases/check_floorplan/bad_config.mk $(CHECK_FLOORPLAN) > build/tests/bad_slice.log
	grep -q "^FAIL macros" build/tests/bad_slice.log
	grep -q "^FAIL layers" build/tests/bad_slice.log
	! CHECK_DESIGN=aps_slice CHECK_ODB=build/tests/missing.odb \
	  CHECK_CONFIG=flow/aps_slice/config.mk $(CHECK_FLOORPLAN) > build/tests/missing.log
	grep -q "^FAIL read" build/tests/missing.log

.PHONY: synth-slice floorplan-slice gpl-slice place-slice clock-slice grt-slice route-slice final-slice
.PHONY: abstract-slice
.PHONY: synth-top floorplan-top place-top clock-top grt-top route-top eco-top vt-top port-top final-top
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top test-check-floorplan

# ORFS
# The slice and the top run on 8 threads each, so that results repeat. The
# two can run side by side. DONT_USE_CELLS goes on the command line because
# the platform overwrites it: DFFHQx4 has no scan twin.
FLOW_HOME ?= /opt/orfs/flow
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS="$(DONT_USE)"
SLICE_FLOW = $(ORFS) NUM_CORES=8 DESIGN_CONFIG=$(CURDIR)/flow/aps_slice/config.mk WORK_HOME=$(CURDIR)/build/aps_slice
TOP_FLOW = $(ORFS) NUM_CORES=8 DESIGN_CONFIG=$(CURDIR)/flow/aps_top/config.mk WORK_HOME=$(CURDIR)/build/aps_top
SLICE_RESULTS = build/aps_slice/results/asap7/aps_slice/base
TOP_RESULTS = build/aps_top/results/asap7/aps_top/base

# STAGE KEYS
# A stage runs again when the content of its inputs changes. Each key file
# holds a hash of those inputs and is rewritten only when the hash differs, so
# make never compares the dates of files that the flow itself writes. Lines
# that hold only a comment are left out of the hash.
content_hash = $(firstword $(shell cat $(sort $(1)) /dev/null | sed '/^[[:space:]]*\#/d' | sha256sum))
define stage_key
$(shell mkdir -p $(dir $(1)) && (echo '$(2)' | cmp -s - $(1) || echo '$(2)' > $(1)))
endef

SLICE_SOURCES ?= $(wildcard rtl/slice/*.sv rtl/common/*.sv)
TOP_SOURCES ?= $(wildcard rtl/top/*.sv rtl/common/*.sv rtl/slice/*.sv models/*.v)
SYNTH_SCRIPTS = flow/common/config.mk flow/common/synth_icg.tcl flow/common/aps_icg_map.v \
  constraints/electrical.sdc
FLOORPLAN_SCRIPTS = flow/common/scan.tcl flow/common/pins.tcl flow/common/blocks.tcl
PLACE_SCRIPTS = flow/common/stitch.tcl flow/common/place_repair.tcl
TOP_PLACE_SCRIPTS = $(PLACE_SCRIPTS) flow/aps_top/global_place.tcl flow/aps_top/scan_groups.tcl \
  flow/aps_top/scan_enable_tree.tcl

SLICE_CLOCK_SCRIPTS = flow/aps_slice/layout.mk flow/aps_slice/clock_prepare.tcl flow/aps_slice/clock.tcl
SLICE_ROUTE_SCRIPTS = flow/aps_slice/route.tcl
TOP_CLOCK_SCRIPTS = flow/aps_top/layout.mk flow/aps_top/clock.tcl flow/aps_top/clock_trunk.tcl
TOP_ROUTE_SCRIPTS = flow/aps_top/route.tcl flow/aps_top/slice_crossings.tcl flow/aps_top/decap.tcl flow/aps_top/final.tcl
TOP_ECO_SCRIPTS = flow/aps_top/eco_extract.tcl flow/aps_top/eco_session.tcl flow/aps_top/eco_table.tcl \
  flow/aps_top/eco_hold.tcl flow/aps_top/eco_open.tcl flow/aps_top/eco_close.tcl flow/aps_top/eco_route.tcl \
  flow/aps_top/eco_drc.tcl flow/aps_top/eco_report.tcl
TOP_VT_SCRIPTS = flow/aps_top/eco_vt_pick.tcl flow/aps_top/eco_vt_apply.tcl
TOP_PORT_SCRIPTS = flow/aps_top/eco_port_pick.tcl flow/aps_top/eco_port_apply.tcl flow/aps_top/eco_hold_recover.tcl \
  flow/aps_top/eco_port_clock.tcl

SLICE_STAMPS = build/aps_slice/stamps
$(call stage_key,$(SLICE_STAMPS)/synth.key,$(call content_hash,$(SLICE_SOURCES) $(SYNTH_SCRIPTS) $(wildcard constraints/aps_slice*.sdc) flow/aps_slice/config.mk) $(DONT_USE) $(sort $(SLICE_SOURCES)))
$(call stage_key,$(SLICE_STAMPS)/floorplan.key,$(call content_hash,$(FLOORPLAN_SCRIPTS) flow/aps_slice/floorplan.tcl flow/aps_slice/pdn.tcl))
$(call stage_key,$(SLICE_STAMPS)/place.key,$(call content_hash,$(PLACE_SCRIPTS)))
$(call stage_key,$(SLICE_STAMPS)/clock.key,$(call content_hash,$(SLICE_CLOCK_SCRIPTS)))
$(call stage_key,$(SLICE_STAMPS)/route.key,$(call content_hash,$(SLICE_ROUTE_SCRIPTS)))

TOP_STAMPS = build/aps_top/stamps
$(call stage_key,$(TOP_STAMPS)/synth.key,$(call content_hash,$(TOP_SOURCES) $(SYNTH_SCRIPTS) $(wildcard constraints/aps_top*.sdc) flow/aps_top/config.mk) $(DONT_USE) $(sort $(TOP_SOURCES)))
$(call stage_key,$(TOP_STAMPS)/floorplan.key,$(call content_hash,$(FLOORPLAN_SCRIPTS) flow/aps_top/floorplan.tcl flow/aps_top/pdn.tcl))
$(call stage_key,$(TOP_STAMPS)/place.key,$(call content_hash,$(TOP_PLACE_SCRIPTS)))
$(call stage_key,$(TOP_STAMPS)/clock.key,$(call content_hash,$(TOP_CLOCK_SCRIPTS)))
$(call stage_key,$(TOP_STAMPS)/route.key,$(call content_hash,$(TOP_ROUTE_SCRIPTS)))
$(call stage_key,$(TOP_STAMPS)/eco.key,$(call content_hash,$(TOP_ECO_SCRIPTS)))
$(call stage_key,$(TOP_STAMPS)/vt.key,$(call content_hash,$(TOP_VT_SCRIPTS)))
$(call stage_key,$(TOP_STAMPS)/port.key,$(call content_hash,$(TOP_PORT_SCRIPTS)))

# SLICE
synth-slice: $(SLICE_STAMPS)/synth.done
floorplan-slice: $(SLICE_STAMPS)/floorplan.done
gpl-slice: $(SLICE_STAMPS)/gpl.done
place-slice: $(SLICE_STAMPS)/place.done
clock-slice: $(SLICE_STAMPS)/clock.done
grt-slice: $(SLICE_STAMPS)/grt.done
route-slice: $(SLICE_STAMPS)/route.done
final-slice: $(SLICE_STAMPS)/final.done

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
	touch $@

# The placement report and picture are kept apart from place.done, so that CI,
# which stops at placement, goes without them. The tree stage waits for them,
# so the full flow still writes both.
$(SLICE_STAMPS)/place_report.done: $(SLICE_STAMPS)/place.done
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=3_report
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=3_image \
	  OR_ARGS=-gui IMAGE_STAGE=3_place IMAGE_FILE=$(CURDIR)/build/aps_slice/aps_slice_placed.png
	touch $@

$(SLICE_STAMPS)/clock.done: $(SLICE_STAMPS)/place_report.done $(SLICE_STAMPS)/clock.key
	$(SLICE_FLOW) clean_cts
	$(SLICE_FLOW) do-4_1_cts do-4_cts
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=4_report REPORT_STAGE=4_cts
	touch $@

# Congestion is judged here: the stage fails on any overflow left after
# global routing.
$(SLICE_STAMPS)/grt.done: $(SLICE_STAMPS)/clock.done $(SLICE_STAMPS)/route.key
	$(SLICE_FLOW) clean_route
	$(SLICE_FLOW) do-5_1_grt
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=5_1_report REPORT_STAGE=5_1_grt
	touch $@

$(SLICE_STAMPS)/route.done: $(SLICE_STAMPS)/grt.done
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The GDS merge reads its LEFs from klayout.lyt, which the flow writes once
# and never again when a LEF is added, so it is written anew each time.
$(SLICE_STAMPS)/final.done: $(SLICE_STAMPS)/route.done
	$(SLICE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	rm -f build/aps_slice/objects/asap7/aps_slice/base/klayout.lyt
	$(SLICE_FLOW) do-gds
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=6_summary REPORT_STAGE=6_final
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=6_image \
	  OR_ARGS=-gui IMAGE_STAGE=6_final IMAGE_FILE=$(CURDIR)/build/aps_slice/aps_slice_routed.png
	touch $@

# SLICE VIEWS
# The top reads the slice's LEF and one Liberty view a corner, each written in
# a session of its own. ABSTRACT_STAGE picks the database: the routed slice
# by default, 3_place or 4_cts for an early start of the top. The three
# sessions only read the database, so they run side by side. The sub-make
# takes -j3 for the corner stamps alone, and each ORFS call under it names one
# target, so the flow's own stages never run in parallel.
ABSTRACT_STAGE ?= 6_final
abstract_after_3_place = place
abstract_after_4_cts = clock
abstract_after_6_final = final
ABSTRACT_DONE = $(SLICE_STAMPS)/abstract_$(ABSTRACT_STAGE).done
ABSTRACT_CORNERS = slow fast typical
ABSTRACT_VIEWS = $(foreach corner,$(ABSTRACT_CORNERS),$(SLICE_STAMPS)/abstract_$(ABSTRACT_STAGE)_$(corner).done)
abstract-slice: $(ABSTRACT_DONE)

$(ABSTRACT_DONE): $(SLICE_STAMPS)/$(abstract_after_$(ABSTRACT_STAGE)).done
	rm -f $(SLICE_STAMPS)/abstract_*.done
	$(MAKE) --no-print-directory -j3 --output-sync=target $(ABSTRACT_VIEWS) ABSTRACT_STAGE=$(ABSTRACT_STAGE)
	touch $@

$(SLICE_STAMPS)/abstract_$(ABSTRACT_STAGE)_%.done:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE)
	touch $@

# TOP
synth-top: $(TOP_STAMPS)/synth.done
floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/place.done
clock-top: $(TOP_STAMPS)/clock.done
grt-top: $(TOP_STAMPS)/grt.done
route-top: $(TOP_STAMPS)/route.done
eco-top: $(TOP_STAMPS)/eco.done
vt-top: $(TOP_STAMPS)/vt.done
port-top: $(TOP_STAMPS)/port.done
final-top: $(TOP_STAMPS)/final.done

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.key $(ABSTRACT_DONE)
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

$(TOP_STAMPS)/clock.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/clock.key
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) do-4_1_cts do-4_cts
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=4_report REPORT_STAGE=4_cts
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/clock.done $(TOP_STAMPS)/route.key
	$(TOP_FLOW) clean_route
	$(TOP_FLOW) do-5_1_grt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=5_1_report REPORT_STAGE=5_1_grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# HOLD ECO
# Hold is repaired on the routed top against tables of every endpoint's
# slack, taken with one mode and one corner loaded a session on parasitics
# extracted from the router's database. The repair session at the fast
# corner places delay cells and reroutes globally, and detailed routing
# follows in a session of its own. The router's 5_3_fillcell.odb is kept as
# it is, so that the stage can run again, and the ECO writes 5_route.odb,
# which the final stage reads.
ECO_TABLES = $(CURDIR)/build/aps_top/reports/asap7/aps_top/base/eco
ECO_RUN = $(TOP_FLOW) run ECO_TABLE_DIR=$(ECO_TABLES)
ECO_MODES = func shift
ECO_CORNERS = slow typical fast

define eco_tables
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$(2) ECO_STAGE=$(1)
	for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_table.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)_$${mode}_$${corner} \
	    ECO_STAGE=$(1) ECO_MODE=$${mode} ECO_CORNER=$${corner} ECO_TABLE=$(ECO_TABLES)/$(2)_$${mode}_$${corner}.tsv || exit 1; \
	done; done
endef

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/eco.key
	mkdir -p $(ECO_TABLES)
	$(call eco_tables,5_3_fillcell,before)
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
	  ECO_STAGE=5_3_fillcell ECO_MODE=func ECO_CORNER=fast
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route ECO_ROUTE_THREADS=8
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_drc.tcl RUN_LOG_NAME_STEM=5_4_eco_drc ECO_ROUTE_THREADS=8
	$(call eco_tables,5_route,after)
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_report
	touch $@

# SETUP ECO BY THRESHOLD VOLTAGE
# Endpoints still short of the setup floor after the hold ECO get cells on
# their worst path swapped for their SLVT twins, which keep footprint and
# pins, so that no wire changes and the ECO's parasitics stand. A session
# at the slow corner measures each swap, one at the fast corner makes those
# that hold allows and writes 5_route.odb again. Run again, the stage finds
# the swapped cells already SLVT and changes nothing. The tables after it
# are taken on the same parasitics.
ECO_VT_LIST = $(ECO_TABLES)/vt_swaps.tsv
$(TOP_STAMPS)/vt.done: $(TOP_STAMPS)/eco.done $(TOP_STAMPS)/vt.key
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_vt_pick.tcl RUN_LOG_NAME_STEM=5_5_vt_pick \
	  ECO_STAGE=5_route ECO_MODE=func ECO_CORNER=slow ECO_VT_LIST=$(ECO_VT_LIST)
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_5_vt_apply \
	  ECO_STAGE=5_route ECO_MODE=func ECO_CORNER=fast ECO_VT_LIST=$(ECO_VT_LIST)
	set -o pipefail; for mode in $(ECO_MODES); do for corner in slow fast; do \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_table.tcl RUN_LOG_NAME_STEM=5_5_vt_$${mode}_$${corner} \
	    ECO_STAGE=5_route ECO_MODE=$${mode} ECO_CORNER=$${corner} ECO_TABLE=$(ECO_TABLES)/vt_$${mode}_$${corner}.tsv \
	    | grep '^ECO 5_route' || exit 1; \
	done; done
	touch $@

# SETUP ECO AT THE PORTS
# Endpoints whose worst path at SS starts at an input port are held to a
# floor that allows for flat timing's later reference (eco_port_pick.tcl).
# A session at the slow corner lists the delay-cell chains at those
# endpoints and the steps down in size further up their paths; one at the
# fast corner moves each chain onto the gate pins whose hold needs it, makes
# the steps that hold allows, steps the hold delay cells down in size where
# their hold allows (eco_hold_recover.tcl) and legalizes, as the hold ECO
# does. The ECO's detailed route and DRC step follow where a cell changed,
# then extraction and the tables. Run again, the stage finds no chain left
# at those endpoints and few cells to step.
ECO_PORT_LIST = $(ECO_TABLES)/port_moves.tsv
$(TOP_STAMPS)/port.done: $(TOP_STAMPS)/vt.done $(TOP_STAMPS)/port.key
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_port_pick.tcl RUN_LOG_NAME_STEM=5_6_port_pick \
	  ECO_STAGE=5_route ECO_MODE=func ECO_CORNER=slow ECO_PORT_LIST=$(ECO_PORT_LIST)
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_port_apply.tcl RUN_LOG_NAME_STEM=5_6_port_apply \
	  ECO_STAGE=5_route ECO_MODE=func ECO_CORNER=fast ECO_PORT_LIST=$(ECO_PORT_LIST)
	if grep -q . $(TOP_RESULTS)/5_4_eco_cells.txt; then \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_route.tcl RUN_LOG_NAME_STEM=5_6_port_route ECO_ROUTE_THREADS=8 && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_drc.tcl RUN_LOG_NAME_STEM=5_6_port_drc ECO_ROUTE_THREADS=8 && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_port_extract ECO_STAGE=5_route; \
	fi
	set -o pipefail; for mode in $(ECO_MODES); do for corner in slow fast; do \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/aps_top/eco_table.tcl RUN_LOG_NAME_STEM=5_6_port_$${mode}_$${corner} \
	    ECO_STAGE=5_route ECO_MODE=$${mode} ECO_CORNER=$${corner} ECO_TABLE=$(ECO_TABLES)/port_$${mode}_$${corner}.tsv \
	    | grep '^ECO 5_route' || exit 1; \
	done; done
	touch $@

# The flow's own drop analysis of the top took over half an hour a rail on
# one thread, and it feeds the grid over its whole top layer. Sign-off measures
# the drop from the bumps, so the flow's analysis is left out here. The
# slices' register file macros have no layout, as in the slice's own merge.
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/port.done
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
	$(TOP_FLOW) do-gds GDS_ALLOW_EMPTY='fake.*'
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=6_summary REPORT_STAGE=6_final
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=6_image \
	  OR_ARGS=-gui IMAGE_STAGE=6_final IMAGE_FILE=$(CURDIR)/build/aps_top/aps_top_routed.png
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

# The keep-out check must fail on a top with one wire across the keep-out.
.PHONY: test-check-floorplan-top
test-check-floorplan-top:
	mkdir -p build/tests
	BAD_INPUT=$(TOP_RESULTS)/$(CHECK_STAGE).odb BAD_OUTPUT=build/tests/wire_in_keepout.odb \
	  openroad -no_init -exit tests/cases/check_floorplan/wire_in_keepout.tcl
	! CHECK_DESIGN=aps_top CHECK_ODB=build/tests/wire_in_keepout.odb \
	  CHECK_CONFIG=flow/aps_top/config.mk $(CHECK_FLOORPLAN) > build/tests/wire_in_keepout.log
	grep -q "^FAIL keepout: 1 wires on M1 to M7" build/tests/wire_in_keepout.log

# The scan_en tree must stop on a top without a scan_en port, and on a top
# whose scan_en reaches no SE pin.
.PHONY: test-scan-enable-tree
test-scan-enable-tree:
	mkdir -p build/tests
	! BAD_INPUT=$(TOP_RESULTS)/$(CHECK_STAGE).odb openroad -no_init -exit \
	  tests/cases/scan_enable_tree/no_port.tcl > build/tests/scan_enable_no_port.log 2>&1
	grep -q "scan_en tree: no scan_en port" build/tests/scan_enable_no_port.log
	! BAD_INPUT=$(TOP_RESULTS)/$(CHECK_STAGE).odb openroad -no_init -exit \
	  tests/cases/scan_enable_tree/no_enable_pins.tcl > build/tests/scan_enable_no_pins.log 2>&1
	grep -q "scan_en tree: .* reaches no SE pin" build/tests/scan_enable_no_pins.log

# SLICE TARGETS
# Clock insertion and skew are taken with one corner loaded a session, over
# every core_clk register and macro clock pin. Each check prints its figure
# and PASS or FAIL against the specification's limit.
.PHONY: clock-report-slice hold-share-slice vt-share-slice scan-sim-slice slice-targets
.PHONY: test-clock-report test-hold-share test-vt-share test-scan-sim
CLOCK_REPORT = $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl

slice-targets: clock-report-slice hold-share-slice vt-share-slice scan-sim-slice

clock-report-slice: $(SLICE_STAMPS)/final.done
	status=0; for corner in slow fast; do \
	  $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_$$corner CLOCK_CORNER=$$corner \
	    CLOCK_ODB=$(CURDIR)/$(SLICE_RESULTS)/6_final.odb CLOCK_SPEF=$(CURDIR)/$(SLICE_RESULTS)/6_final.spef \
	    || status=1; \
	done; exit $$status

hold-share-slice: $(SLICE_STAMPS)/final.done
	HOLD_ODB=$(SLICE_RESULTS)/6_final.odb openroad -no_init -exit scripts/hold_share.tcl

vt-share-slice: $(SLICE_STAMPS)/final.done
	VT_ODB=$(SLICE_RESULTS)/6_final.odb openroad -no_init -exit scripts/vt_share.tcl

scan-sim-slice: $(SLICE_STAMPS)/final.done
	tests/scan/run.sh aps_slice $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.odb build/aps_slice/scan

# Each check must fail on a bad copy of the clocked slice, and on a database
# that is not there.
test-clock-report: $(SLICE_STAMPS)/clock.done
	mkdir -p build/tests
	BAD_INPUT=$(SLICE_RESULTS)/4_cts.odb BAD_OUTPUT=build/tests/sram_on_root.odb \
	  openroad -no_init -exit tests/cases/clock_report/sram_on_root.tcl
	! $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_bad CLOCK_CORNER=slow \
	  CLOCK_ODB=$(CURDIR)/build/tests/sram_on_root.odb > build/tests/sram_on_root.log
	grep -q "^FAIL skew" build/tests/sram_on_root.log
	! $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_missing CLOCK_CORNER=slow \
	  CLOCK_ODB=$(CURDIR)/build/tests/missing.odb > build/tests/clock_missing.log
	grep -q "^FAIL read" build/tests/clock_missing.log

test-hold-share: $(SLICE_STAMPS)/clock.done
	mkdir -p build/tests
	BAD_INPUT=$(SLICE_RESULTS)/4_cts.odb BAD_OUTPUT=build/tests/oversized_hold.odb \
	  openroad -no_init -exit tests/cases/hold_share/oversized_hold.tcl
	! HOLD_ODB=build/tests/oversized_hold.odb openroad -no_init -exit scripts/hold_share.tcl > build/tests/oversized_hold.log
	grep -q "^FAIL hold buffers" build/tests/oversized_hold.log
	! HOLD_ODB=build/tests/missing.odb openroad -no_init -exit scripts/hold_share.tcl > build/tests/hold_missing.log
	grep -q "^FAIL read" build/tests/hold_missing.log

test-vt-share: $(SLICE_STAMPS)/clock.done
	mkdir -p build/tests
	BAD_INPUT=$(SLICE_RESULTS)/4_cts.odb BAD_OUTPUT=build/tests/all_slvt.odb \
	  openroad -no_init -exit tests/cases/vt_share/all_slvt.tcl
	! VT_ODB=build/tests/all_slvt.odb openroad -no_init -exit scripts/vt_share.tcl > build/tests/all_slvt.log
	grep -q "^FAIL SLVT" build/tests/all_slvt.log
	! VT_ODB=build/tests/missing.odb openroad -no_init -exit scripts/vt_share.tcl > build/tests/vt_missing.log
	grep -q "^FAIL read" build/tests/vt_missing.log

# The top's functional false path on the scan hops between slices holds only
# while every scan_in of the slice reaches SI pins alone. The target takes the
# database as it stands and builds nothing.
.PHONY: scan-inputs-slice scan-inputs-top test-scan-inputs test-scan-inputs-top
SCAN_INPUTS_ODB ?= $(SLICE_RESULTS)/6_final.odb

scan-inputs-slice:
	SCAN_ODB=$(SCAN_INPUTS_ODB) openroad -no_init -exit scripts/scan_inputs.tcl

scan-inputs-top:
	SCAN_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit scripts/scan_inputs.tcl

# The check must fail on a top whose scan_in[0] also drives a slice's wk_valid.
test-scan-inputs-top:
	mkdir -p build/tests
	BAD_INPUT=$(TOP_RESULTS)/6_final.odb BAD_OUTPUT=build/tests/slice_data_pin.odb \
	  openroad -no_init -exit tests/cases/scan_inputs/slice_data_pin.tcl
	! SCAN_ODB=build/tests/slice_data_pin.odb openroad -no_init -exit scripts/scan_inputs.tcl \
	  > build/tests/slice_data_pin.log
	grep -q '^FAIL scan_in\[0\]: reaches .*/wk_valid (aps_slice)' build/tests/slice_data_pin.log

# The check must fail on a slice whose scan_in[3] also drives a D pin, and on
# a database that is not there.
test-scan-inputs:
	mkdir -p build/tests
	BAD_INPUT=$(SCAN_INPUTS_ODB) BAD_OUTPUT=build/tests/functional_load.odb \
	  openroad -no_init -exit tests/cases/scan_inputs/functional_load.tcl
	! SCAN_ODB=build/tests/functional_load.odb openroad -no_init -exit scripts/scan_inputs.tcl \
	  > build/tests/functional_load.log
	grep -q '^FAIL scan_in\[3\]: reaches .*/D ' build/tests/functional_load.log
	! SCAN_ODB=build/tests/missing.odb openroad -no_init -exit scripts/scan_inputs.tcl \
	  > build/tests/scan_inputs_missing.log
	grep -q "^FAIL read" build/tests/scan_inputs_missing.log

# The broken chain is the final netlist with one scan input tied low.
test-scan-sim: $(SLICE_STAMPS)/final.done
	mkdir -p build/tests/scan
	sed -f tests/cases/scan_sim/break_chain.sed $(SLICE_RESULTS)/6_final.v > build/tests/scan/broken_chain.v
	! tests/scan/run.sh aps_slice build/tests/scan/broken_chain.v $(SLICE_RESULTS)/6_final.odb build/tests/scan \
	  > build/tests/scan_broken.log
	grep -q "^SCAN FAIL" build/tests/scan_broken.log

# SUPPLY BUMPS
# The top's sign-off configuration ends with the bump sites, written from the
# top's floorplan by scripts/bump_sources.tcl.
.PHONY: bump-sources
bump-sources:
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=build/aps_top/bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl
	sed -i '/^# SUPPLY BUMPS/,$$d' signoff/aps_top.toml
	printf '%s\n' '# SUPPLY BUMPS' '# Written by make bump-sources (scripts/bump_sources.tcl) from the top floorplan.' \
	  >> signoff/aps_top.toml
	cat build/aps_top/bumps.toml >> signoff/aps_top.toml

# TOP TARGETS
# Top chains 0 to 7 pass through the slices, so the top's scan simulation
# reads the slice's netlist and database with its own. The targets take the
# files as they stand and build nothing. SCAN_TOP_NETLIST and SCAN_TOP_ODB may
# point at an earlier stage, such as a netlist written from 3_place.odb
# without its physical-only cells.
.PHONY: scan-sim-top test-scan-sim-top
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
SCAN_TOP_SLICES = aps_slice $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_ODB)

scan-sim-top:
	tests/scan/run.sh aps_top $(SCAN_TOP_NETLIST) $(SCAN_TOP_ODB) build/aps_top/scan $(SCAN_TOP_SLICES)

# The broken chain is the top's netlist with the scan input of its first scan
# flop tied low. The run must fail on wrong bits, not on a missing input.
test-scan-sim-top:
	mkdir -p build/tests/scan_top
	sed -f tests/cases/scan_sim/break_chain.sed $(SCAN_TOP_NETLIST) > build/tests/scan_top/broken_chain.v
	! tests/scan/run.sh aps_top build/tests/scan_top/broken_chain.v $(SCAN_TOP_ODB) build/tests/scan_top \
	  $(SCAN_TOP_SLICES) > build/tests/scan_top_broken.log
	grep -q "^SCAN FAIL: [0-9]* wrong bits" build/tests/scan_top_broken.log

.PHONY: views views-slice views-top

# HAND-OFF VIEWS
# make views builds both levels to GDS and the slice's abstract from the
# routed slice, then writes every view into VIEWS_DIR. views-slice and
# views-top take the results as they stand and build nothing.
VIEWS_DIR ?= build/views
VIEW_SLICE_RESULTS ?= $(SLICE_RESULTS)
VIEW_TOP_RESULTS ?= $(TOP_RESULTS)
VIEW_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEW_OPENROAD = openroad -no_init -exit -threads 3

# The hand-off abstract is the routed slice's, whatever ABSTRACT_STAGE says.
views: $(SLICE_STAMPS)/final.done $(SLICE_STAMPS)/abstract_6_final.done $(TOP_STAMPS)/final.done
	$(MAKE) --no-print-directory views-slice views-top

# LEVEL VIEWS
# $(1) is the level, $(2) its results, and $(3) is set for the top, which
# reads the slice's Liberty view at each corner. The flow extracts one SPEF,
# which serves as TT; SS and FF are extracted again, one corner a session.
# Sign-off reads each mode's constraints once a corner, so the SDC is written
# for every mode and corner.
define level_views
mkdir -p $(addprefix $(VIEWS_DIR)/,gds netlist spef sdc logs)
cp $(2)/6_final.gds $(VIEWS_DIR)/gds/$(1).gds
cp $(2)/6_final.v $(VIEWS_DIR)/netlist/$(1).v
cp $(2)/6_final.spef $(VIEWS_DIR)/spef/$(1)_TT.spef
for code in SS FF; do \
  log=$(VIEWS_DIR)/logs/spef_$(1)_$$code.log; \
  VIEW_ODB=$(2)/6_final.odb VIEW_RCX_RULES=$(VIEW_RCX_RULES) VIEW_SPEF=$(VIEWS_DIR)/spef/$(1)_$$code.spef \
    $(VIEW_OPENROAD) scripts/view_spef.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
done
for corner in slow:SS typical:TT fast:FF; do \
  code=$${corner#*:}; corner=$${corner%:*}; \
  for mode in func shift; do \
    log=$(VIEWS_DIR)/logs/sdc_$(1)_$${mode}_$$code.log; \
    VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/spef/$(1)_$$code.spef VIEW_CORNER=$$corner VIEW_MODE=$$mode \
      VIEW_CONSTRAINTS=constraints/$(1).sdc VIEW_SDC=$(VIEWS_DIR)/sdc/$(1)_$${mode}_$$code.sdc \
      $(if $(3),VIEW_BLOCK_LIBERTY=$(VIEW_SLICE_RESULTS)/aps_slice_$$corner.lib) \
      $(VIEW_OPENROAD) scripts/view_sdc.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
  done; \
done
endef

views-slice:
	$(call level_views,aps_slice,$(VIEW_SLICE_RESULTS))
	mkdir -p $(VIEWS_DIR)/lef $(VIEWS_DIR)/lib
	cp $(VIEW_SLICE_RESULTS)/aps_slice.lef $(VIEWS_DIR)/lef/aps_slice.lef
	for corner in slow:SS typical:TT fast:FF; do \
	  cp $(VIEW_SLICE_RESULTS)/aps_slice_$${corner%:*}.lib $(VIEWS_DIR)/lib/aps_slice_$${corner#*:}.lib || exit 1; \
	done

# The top's GDS is the flow's, with the slices' layout merged in.
views-top:
	$(call level_views,aps_top,$(VIEW_TOP_RESULTS),block)

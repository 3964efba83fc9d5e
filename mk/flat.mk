.PHONY: flat-timing flat-clock test-flat-timing test-flat-clock clock-report test-flat-clock-report

# FLAT TIMING
# Both levels with their parasitics, one corner a session. A run passes only
# on its own PASS line.
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
FLAT_DIR ?= build/flat
FLAT_STA = sta -no_init -no_splash -exit -threads 3
FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF)
FLAT_SUMMARY = ^(design|parasitics|exceptions|reference|setup|hold|sinks|axi_clk sinks|PASS|FAIL) |^ *(core_clk insertion|top|g_slice)

define flat_corners
mkdir -p $(FLAT_DIR)/logs
status=0; for corner in slow fast; do \
  log=$(FLAT_DIR)/logs/$(1)_$$corner.log; \
  $(FLAT_INPUTS) FLAT_CORNER=$$corner $(FLAT_STA) scripts/$(1).tcl > $$log 2>&1; \
  grep -E '$(FLAT_SUMMARY)' $$log; \
  grep -qx "PASS $(1) $$corner" $$log || status=1; \
done; exit $$status
endef

flat-timing:
	$(call flat_corners,flat_timing)

flat-clock:
	$(call flat_corners,flat_clock)

# Each check must fail on a top without its SPEF, on a slice SPEF with a net
# left out, on a slice netlist whose clock tree has a slow leaf, and on a
# netlist that is not there.
FLAT_TESTS = $(FLAT_DIR)/tests
FLAT_SLOW = $(FLAT_INPUTS) FLAT_CORNER=slow

define flat_broken_slice
mkdir -p $(FLAT_TESTS)
sed -f tests/cases/flat_timing/drop_net.sed $(FLAT_SLICE_SPEF) > $(FLAT_TESTS)/drop_net.spef
! cmp -s $(FLAT_SLICE_SPEF) $(FLAT_TESTS)/drop_net.spef
sed -f tests/cases/flat_timing/late_clock.sed $(FLAT_SLICE_NETLIST) > $(FLAT_TESTS)/late_clock.v
! cmp -s $(FLAT_SLICE_NETLIST) $(FLAT_TESTS)/late_clock.v
endef

test-flat-timing:
	$(flat_broken_slice)
	! $(FLAT_SLOW) FLAT_TOP_NETLIST=$(FLAT_TESTS)/missing.v \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_TESTS)/missing_netlist.log 2>&1
	grep -q "^FAIL read slow: FLAT_TOP_NETLIST" $(FLAT_TESTS)/missing_netlist.log
	! $(FLAT_SLOW) FLAT_TOP_SPEF=$(FLAT_TESTS)/missing.spef \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_TESTS)/missing_spef.log 2>&1
	grep -q "^FAIL read slow: FLAT_TOP_SPEF" $(FLAT_TESTS)/missing_spef.log
	grep -q "^FAIL parasitics slow: top has [1-9]" $(FLAT_TESTS)/missing_spef.log
	grep -q "^FAIL flat_timing slow: " $(FLAT_TESTS)/missing_spef.log
	! $(FLAT_SLOW) FLAT_SLICE_SPEF=$(FLAT_TESTS)/drop_net.spef FLAT_SLICE_NETLIST=$(FLAT_TESTS)/late_clock.v \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_TESTS)/broken_slice.log 2>&1
	grep -q "^FAIL parasitics slow: g_slice.* has [1-9][0-9]* unannotated" $(FLAT_TESTS)/broken_slice.log
	grep -q "^hold slow inside a slice: -" $(FLAT_TESTS)/broken_slice.log
	grep -q "^FAIL hold slow: " $(FLAT_TESTS)/broken_slice.log

test-flat-clock:
	$(flat_broken_slice)
	! $(FLAT_SLOW) FLAT_SLICE_SPEF=$(FLAT_TESTS)/missing.spef \
	  $(FLAT_STA) scripts/flat_clock.tcl > $(FLAT_TESTS)/clock_missing_spef.log 2>&1
	grep -q "^FAIL read slow: FLAT_SLICE_SPEF" $(FLAT_TESTS)/clock_missing_spef.log
	grep -q "^FAIL parasitics slow: g_slice" $(FLAT_TESTS)/clock_missing_spef.log
	! $(FLAT_SLOW) FLAT_SLICE_NETLIST=$(FLAT_TESTS)/late_clock.v \
	  $(FLAT_STA) scripts/flat_clock.tcl > $(FLAT_TESTS)/clock_late.log 2>&1
	grep -q "^FAIL skew slow: " $(FLAT_TESTS)/clock_late.log

# CLOCK REPORT
# The clock report handed to integration: flat_clock.tcl at SS and FF on the
# files as they stand. Limit misses are figures of the report. It fails, with
# no PASS line, when a section cannot be made.
CLOCK_REPORT_FILE ?= $(FLAT_DIR)/clock_report.txt

clock-report:
	$(FLAT_INPUTS) scripts/flat_clock_report.sh $(CLOCK_REPORT_FILE) $(FLAT_DIR)/logs

# The report must fail on a top of one slice whose axi_clk reaches no
# register.
SLICE_ALONE = tests/cases/clock_report/slice_alone

test-flat-clock-report:
	mkdir -p $(FLAT_TESTS)
	! FLAT_TOP_NETLIST=$(SLICE_ALONE).v FLAT_TOP_SPEF=$(SLICE_ALONE).spef FLAT_SDC=$(SLICE_ALONE).sdc \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  scripts/flat_clock_report.sh $(FLAT_TESTS)/slice_alone.txt $(FLAT_TESTS)/slice_alone
	grep -q "^FAIL sinks slow: no axi_clk register" $(FLAT_TESTS)/slice_alone.txt
	grep -q "^FAIL clock-report: sections not made (slow: sinks, fast: sinks)" $(FLAT_TESTS)/slice_alone.txt
	! grep -q "^PASS" $(FLAT_TESTS)/slice_alone.txt

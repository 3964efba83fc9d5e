.PHONY: xcheck xcheck-selftest

# FOUR-STATE CHECK
xcheck:
	tests/xcheck/run.sh

# The check must fail on a copy of the RTL whose alarm mask has no reset.
xcheck-selftest:
	rm -rf build/xcheck_bad
	mkdir -p build/xcheck_bad
	cp -r rtl build/xcheck_bad/
	patch -s -p1 -d build/xcheck_bad < tests/cases/xcheck_unreset_mask.patch
	if XCHECK_WORK=$(CURDIR)/build/xcheck_bad/work tests/xcheck/run.sh $(CURDIR)/build/xcheck_bad > build/xcheck_bad/result.log 2>&1; then \
	  echo "xcheck-selftest: the check passed a design with an unreset alarm mask"; exit 1; \
	else \
	  grep -m1 "XCHECK" build/xcheck_bad/result.log; echo "xcheck-selftest: failed on the bad input, as it must"; \
	fi

# TESTBENCH OUTSIDE SIGN-OFF
# holdoff_maximum needs 640,000 cycles, too long for the sign-off set.
BENCH_FILES = $(shell python3 -c "import json; d=json.load(open('designs/aps_top.json')); print(' '.join(d['files']))") \
  models/*.v model/aps_model_pkg.sv tb/aps_tb.sv
BENCH_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module aps_tb

.PHONY: bench-long bench-selftest

bench-long:
	verilator $(BENCH_FLAGS) --Mdir build/bench_long -o aps_tb $(BENCH_FILES)
	build/bench_long/aps_tb +test=holdoff_maximum +period_ns=0.941 | tee build/bench_long/run.log
	tail -n 20 build/bench_long/run.log | grep -q "^BENCH PASS"

# The bench must fail when its model disagrees with the design's slice count,
# and when it allows only four messages in the APS port path.
bench-selftest:
	for case in aps_tb_five_slices aps_tb_path_four; do \
	  rm -rf build/bench_bad/$$case && mkdir -p build/bench_bad/$$case && \
	  cp -r tb model build/bench_bad/$$case/ && \
	  patch -s -p1 -d build/bench_bad/$$case < tests/cases/$$case.patch && \
	  verilator $(BENCH_FLAGS) --Mdir build/bench_bad/$$case/obj -o aps_tb \
	    $(filter-out model/aps_model_pkg.sv tb/aps_tb.sv,$(BENCH_FILES)) \
	    build/bench_bad/$$case/model/aps_model_pkg.sv build/bench_bad/$$case/tb/aps_tb.sv > build/bench_bad/$$case/build.log 2>&1 || exit 1; \
	  test=$$( [ $$case = aps_tb_path_four ] && echo aps_port || echo registers ); \
	  build/bench_bad/$$case/obj/aps_tb +test=$$test +period_ns=0.941 > build/bench_bad/$$case/run.log 2>&1; \
	  if grep -q "^BENCH PASS" build/bench_bad/$$case/run.log; then echo "bench-selftest: $$case passed"; exit 1; fi; \
	  echo "bench-selftest: $$case fails, as it must"; \
	done

# BUDGETS
# The slice's budgets as the document gives them, against its sign-off
# configuration and constraints.
.PHONY: check-budgets test-check-budgets

check-budgets:
	tclsh scripts/check_budgets.tcl

# The check must fail on a copy of the table with the copy ports' maximum
# input delay at 160 ps, and on a document that is not there.
test-check-budgets:
	mkdir -p build/tests
	! BUDGET_DOC=tests/cases/budgets/copy_ports_160.rst tclsh scripts/check_budgets.tcl > build/tests/budgets_bad.log
	grep -q "^FAIL budgets: .* gives 160 ps as the maximum of the input wk_\*, pt_\*, aps_ready in func" build/tests/budgets_bad.log
	! BUDGET_DOC=build/tests/missing.rst tclsh scripts/check_budgets.tcl > build/tests/budgets_missing.log
	grep -q "^FAIL budgets: cannot read build/tests/missing.rst" build/tests/budgets_missing.log

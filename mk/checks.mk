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

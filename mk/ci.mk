.PHONY: ci unit-engine unit-regs

ci:
	scripts/ci.sh

UNIT_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

unit-engine:
	verilator $(UNIT_FLAGS) --top-module aps_engine_tb --Mdir build/unit_engine -o engine_tb \
	  tb/unit/aps_engine_tb.sv rtl/slice/aps_engine.sv rtl/slice/aps_rf_64x64.sv models/fakeregfile_64x64.v
	build/unit_engine/engine_tb | tee build/unit_engine/run.log
	grep -Eq ' 0 failed' build/unit_engine/run.log

unit-regs:
	verilator $(UNIT_FLAGS) --top-module aps_slice_regs_tb --Mdir build/unit_regs -o regs_tb \
	  tb/unit/aps_slice_regs_tb.sv rtl/slice/aps_slice_regs.sv
	build/unit_regs/regs_tb | tee build/unit_regs/run.log
	grep -Eq ' 0 failed' build/unit_regs/run.log

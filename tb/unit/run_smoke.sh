#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

engine_sources=${ENGINE_SOURCES:-"rtl/slice/aps_engine.sv rtl/slice/aps_slice_regs.sv"}
build=build/slice_smoke
sources="tb/unit/aps_slice_smoke_tb.sv
  rtl/common/aps_icg.sv
  rtl/slice/aps_slice.sv rtl/slice/aps_skew_buf.sv rtl/slice/aps_align.sv
  rtl/slice/aps_select.sv rtl/slice/aps_oam_mon.sv rtl/slice/aps_defect.sv
  rtl/slice/aps_ram_256x128.sv rtl/slice/aps_ram_256x32.sv
  rtl/slice/aps_rf_32x46.sv rtl/slice/aps_rf_64x64.sv
  models/fakeram_256x128.v models/fakeram7_256x32.v
  models/fakeregfile_32x46.v models/fakeregfile_64x64.v
  $engine_sources"
mkdir -p "$build"

if [ "${SIMULATOR:-verilator}" = icarus ]; then
  iverilog -g2012 -s aps_slice_smoke_tb -o "$build/aps_slice_smoke.vvp" $sources
  vvp -n "$build/aps_slice_smoke.vvp"
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module aps_slice_smoke_tb --Mdir "$build" -o aps_slice_smoke $sources
  "$build/aps_slice_smoke"
fi

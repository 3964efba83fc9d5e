#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
standin=${STANDIN:-$root/tests/cases/aps_slice_standin.sv}
rtl=${RTL_DIR:-$root/rtl/top}
work=${WORK_DIR:-$root/build/top_unit}
tests=${TESTS:-"regs same_cycle slverr core_reset axi_reset sweep phase aps ports"}
slices=${SLICES:-"8 6"}

if [ ! -f "$standin" ]; then
  echo "FAIL stand-in slice $standin is missing"
  exit 1
fi

mkdir -p "$work"
failed=0
for n in $slices; do
  obj=$work/obj_$n
  rm -rf "$obj"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -GNUM_SLICES=$n --top-module top_tb -Mdir "$obj" -o top_tb \
      "$root/tb/unit/top_tb.sv" "$rtl"/aps_*.sv "$root"/rtl/common/*.sv "$standin" > "$obj.log" 2>&1; then
    echo "FAIL build NUM_SLICES=$n (see $obj.log)"
    failed=1
    continue
  fi
  for t in $tests; do
    "$obj/top_tb" +test=$t > "$obj/$t.log" 2>&1
    grep -E '^ERROR' "$obj/$t.log" | head -5
    result=$(grep -E '^(PASS|FAIL)' "$obj/$t.log" | tail -1)
    echo "${result:-FAIL $t gave no verdict (see $obj/$t.log)}"
    case "$result" in
      PASS*) ;;
      *) failed=1 ;;
    esac
  done
done

if [ $failed -ne 0 ]; then
  echo "top unit tests FAILED"
  exit 1
fi
echo "top unit tests passed"
